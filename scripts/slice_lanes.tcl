# Slack of the slice's lane paths inside the signed-off slice
#
# One corner a session: the slice's routed database, sign-off's parasitics
# of that corner and the slice's functional SDC, whose port budgets set the
# slack. For each lane group, and for the broadcasts and the reset from
# the band, the worst setup and hold slack over all its pins is the room
# that the slice leaves for a change of that budget: a
# larger maximum input budget takes setup slack, a lower minimum takes hold
# slack. Written to SLICE_LANES_OUT.

foreach file $::env(SLICE_LANES_LIBS) {
  read_liberty $file
}
read_db $::env(SLICE_LANES_ODB)
read_spef $::env(SLICE_LANES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLICE_LANES_SDC)
set_propagated_clock [all_clocks]
set corner $::env(SLICE_LANES_CORNER)
set out [open $::env(SLICE_LANES_OUT) w]
puts $out "Lane slack inside the slice, corner $corner"
puts $out "Database $::env(SLICE_LANES_ODB)"
puts $out "Parasitics $::env(SLICE_LANES_SPEF)"
puts $out "Constraints $::env(SLICE_LANES_SDC)"
puts $out ""
puts $out [format "%-14s %-6s %6s %12s  %s" group check pins "worst (ps)" "worst pin"]

proc lane_row {out group direction side} {
  set ports [get_ports $group]
  if {![llength $ports]} {
    error "No ports $group"
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    error "No timed $side paths through $group"
  }
  set worst 1e9
  set worst_pin ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
      set end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
      set worst_pin [get_full_name [get_property $path $end]]
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $out [format "%-14s %-6s %6d %12.1f  %s" $group $check [llength $ports] $worst $worst_pin]
}
foreach {group direction} {cur_data[*] input hist_data[*] input fused_data[*] output bc_* input rst input} {
  foreach side {max min} {
    lane_row $out $group $direction $side
  }
}

# What-if: the history lanes' buffers in SLVT
# With SLICE_LANES_WHATIF_SLVT=1 every buffer of the chain from each
# hist_data pin to its first non-buffer load (the input buffer and the hold
# buffers) is swapped to its SLVT twin in this session only, and the
# history rows are read again. Nothing is written back.
if {[info exists ::env(SLICE_LANES_WHATIF_SLVT)] && $::env(SLICE_LANES_WHATIF_SLVT)} {
  set swapped 0
  set lengths {}
  foreach port [get_ports {hist_data[*]}] {
    set net [get_nets [get_full_name $port]]
    set length 0
    while {$length < 32} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} break
      set cell [get_cells -of_objects $loads]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} break
      if {$flavour ne "SL"} {
        replace_cell $cell ${stem}SL
        incr swapped
      }
      incr length
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    lappend lengths $length
  }
  if {!$swapped} {
    error "What-if: no buffer on the history lanes to swap"
  }
  puts $out ""
  puts $out "What-if: $swapped buffers of the history lanes in SLVT (chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] buffers)"
  foreach side {max min} {
    lane_row $out hist_data\[*\] input $side
  }
}
close $out
puts "Wrote $::env(SLICE_LANES_OUT)"
