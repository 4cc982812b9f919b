# Trim each slice's clock in the top's routed ECO

# Sourced by eco_repair.tcl on the extracted top, before any repair. A lane
# runs from a port through its port buffer to a slice pin, so nothing but
# the clocks moves its margin against the slice's port budgets. The delay
# buffers ahead of a slice's clk pin come in three thresholds with one
# layout, so a swap moves the slice by a few ps without a new wire: SLVT
# to RVT is about 10 ps later at SS and 4 ps at FF, SLVT to LVT about a
# third of that. For each slice the trim tries every mix of R, L and SL
# over its delay buffers and keeps the one whose worse lane budget margin,
# at SS or at FF (slice_budgets.tcl), is largest, as long as the setup at
# slow and the hold at fast that the slice model gives through the lanes
# stay where they were or above zero.
# The first trim read the slice model's lane slacks, which hold the slice's
# own room against its budgets; on rebuild 5 the budgets of slices 5 to 7
# failed by up to 20 ps at SS where the model's setup kept 14 to 26 ps.

set thresholds {SL L R}
# The session read the written SDC of the database, whose port delays name
# their reference register outright, where slice_budgets.tcl looks for the
# one that the constraints' helper chose for each port group on reading the
# flow's SDC: it is entered there as the helper would have.
source [file join [file dirname [info script]] port_reference.tcl]
set channel [open $::env(CVF_ECO_BASE)/6_final.sdc]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{clk_fuse\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $line -> name ports]} continue
  foreach port $ports {
    set group [::port_reference::group_of $port]
    if {$group eq ""} continue
    set pin [sta::find_pin $name]
    if {[info exists ::port_reference::chosen($group)] && $::port_reference::chosen($group) ne $pin} {
      utl::error FLW 970 "The $group ports in $::env(CVF_ECO_BASE)/6_final.sdc refer to more than one register."
    }
    set ::port_reference::chosen($group) $pin
  }
}
close $channel
source [file join [file dirname [info script]] slice_budgets.tcl]
# A round with a flat run of its base database reads the lane windows
# before its first swap (eco_lanes.tcl)
if {[info procs lanes_snapshot] ne ""} {
  lanes_snapshot
}

proc set_mix {slice mix} {
  foreach buffer [delay_chain $slice] cell $mix {
    if {[[$buffer getMaster] getName] ne $cell} {
      replace_cell [get_cells [$buffer getName]] $cell
    }
  }
}

proc model_slacks {slice} {
  set pins [lmap item [dict get $::budget_pins $slice] {lindex $item 0}]
  set slacks {}
  foreach {side scene} {max slow min fast} {
    set worst 1e9
    foreach path [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend slacks $worst
  }
  return $slacks
}

proc trim_margin {slice} {
  lassign [budget_margins $slice] slow fast
  return [list [expr {min($slow, $fast)}] $slow $fast]
}

# CVF_ECO_TRIM_SLICES=0 leaves the mixes as they are: a round that reads a
# flat run widens the lane windows on its margins instead (eco_lanes.tcl),
# since this session's own reading of the budgets at SS stood up to 12 ps
# from flat timing's on rebuild 6.
set trim_slices [expr {![info exists ::env(CVF_ECO_TRIM_SLICES)] || $::env(CVF_ECO_TRIM_SLICES)}]
if {!$trim_slices} {
  puts "Clock trim: the slices' delay buffers are left as they are (CVF_ECO_TRIM_SLICES=0)"
}
foreach slice [expr {$trim_slices ? $slices : {}}] {
  set buffers [delay_chain $slice]
  set count [llength $buffers]
  if {!$count} {
    puts "Clock trim: $slice has no delay buffer at its clk pin"
    continue
  }
  set start [lmap buffer $buffers {[$buffer getMaster] getName}]
  lassign [model_slacks $slice] setup_before hold_before
  lassign [trim_margin $slice] margin slow fast
  puts [format "Slice %s lanes against their budgets: %.1f ps at slow, %.1f ps at fast (%s)" \
    $slice $slow $fast [join $start {, }]]
  set best [list $margin $start]
  for {set rvt 0} {$rvt <= $count} {incr rvt} {
    for {set lvt 0} {$rvt + $lvt <= $count} {incr lvt} {
      set mix [concat [lrepeat $rvt BUFx12_ASAP7_75t_R] [lrepeat $lvt BUFx12_ASAP7_75t_L] \
                 [lrepeat [expr {$count - $rvt - $lvt}] BUFx12_ASAP7_75t_SL]]
      set_mix $slice $mix
      set next [lindex [trim_margin $slice] 0]
      if {$next <= [lindex $best 0] + 0.5} continue
      lassign [model_slacks $slice] setup hold
      if {$setup < min(0.0, $setup_before) || $hold < min(0.0, $hold_before)} continue
      set best [list $next $mix]
    }
  }
  set_mix $slice [lindex $best 1]
  lassign [trim_margin $slice] margin slow fast
  foreach buffer $buffers before $start {
    if {[[$buffer getMaster] getName] ne $before} {
      puts "Clock trim: [$buffer getName] from $before to [[$buffer getMaster] getName]"
    }
  }
  puts [format "Slice %s lanes after the trim: %.1f ps at slow, %.1f ps at fast" $slice $slow $fast]
}

# Keep the port registers within the port skew limit
# Sign-off takes the registers that launch an output or capture an input
# of a clock and holds each within the specification's port skew of their
# mean arrival (47.05 ps for clk_fuse). On top rebuild 3 the fused outputs'
# registers, on the east gate's branch, came 51.2 ps ahead of the mean at
# SS. While a port register lies more than 39 ps (the limit less 8 ps) from
# the mean at the slow corner, the leaf buffer that clocks the farthest one
# goes one threshold slower (for an early register) or faster (for a late
# one); once the leaf has no threshold left, its driver does, through a
# clock gate to the buffer ahead of it, up to 8 swaps.
set skew_limit_ps 39.0
proc fusion_clock {clock} {
  return [expr {$clock ne "" && $clock ne "NULL" && [get_full_name $clock] eq "clk_fuse"}]
}
proc port_registers {} {
  set registers [dict create]
  foreach port [get_ports -filter "direction == output"] {
    foreach path [find_timing_paths -to $port -path_delay max -scenes slow] {
      if {![fusion_clock [get_property $path endpoint_clock]]} continue
      set cell [get_cells -of_objects [get_property $path startpoint]]
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        set clock_pin [get_pins [get_full_name $cell]/CLK]
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    foreach path [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
      if {![fusion_clock [get_property $path startpoint_clock]]} continue
      set pin [get_property $path endpoint]
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $registers
}
proc slow_arrival_ps {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk_fuse slow]} {
    return ""
  }
  return [expr {[dict get $found clk_fuse slow] * 1e12}]
}
source [file join [file dirname [info script]] .. common net_drivers.tcl]
source /opt/signoff/sdc.tcl
set registers [port_registers]
set arrivals [dict create]
dict for {name pin} $registers {
  set arrival [slow_arrival_ps $pin]
  if {$arrival ne ""} {
    dict set arrivals $name $arrival
  }
}
puts "Port registers of clk_fuse: [dict size $arrivals]"
for {set swap 0} {$swap < 8 && [dict size $arrivals]} {incr swap} {
  sta::worst_slack_cmd max
  set sum 0.0
  dict for {name arrival} $arrivals {
    set sum [expr {$sum + [slow_arrival_ps [dict get $registers $name]]}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set far ""
  set far_off 0.0
  dict for {name arrival} $arrivals {
    set off [expr {[slow_arrival_ps [dict get $registers $name]] - $mean}]
    if {abs($off) > abs($far_off)} {
      set far $name
      set far_off $off
    }
  }
  puts [format "Port skew at slow: %s at %+.1f ps from the mean of %.1f ps" $far $far_off $mean]
  if {abs($far_off) <= $skew_limit_ps} break
  set step [expr {$far_off < 0 ? 1 : -1}]
  set buffer [clock_driver [dict get $registers $far]]
  set swapped 0
  while {$buffer ne "" && !$swapped} {
    set master [[$buffer getMaster] getName]
    if {[string match ICG* $master]} {
      set buffer [clock_driver [get_pins "[$buffer getName]/CLK"]]
      continue
    }
    if {![string match BUF* $master] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} break
    set index [expr {[lsearch -exact $thresholds $flavour] + $step}]
    if {$index >= 0 && $index < [llength $thresholds]} {
      set target ${stem}[lindex $thresholds $index]
      replace_cell [get_cells [$buffer getName]] $target
      puts "Clock trim: [$buffer getName] from $master to $target"
      set swapped 1
    } else {
      set buffer [clock_driver [get_pins "[$buffer getName]/A"]]
    }
  }
  if {!$swapped} {
    puts "Port skew: no clock buffer of $far left to swap"
    break
  }
}

# Then the forwarded clocks' lead, with a flat run of the base database
source [file join [file dirname [info script]] eco_forwarded_clocks.tcl]

# Then the input ports' delays as sign-off counts them
source [file join [file dirname [info script]] eco_input_delays.tcl]
