# Cell and wire shares of the top's clock path to each slice's clk pin
#
# One corner a session: the top's routed database with sign-off's
# parasitics of that corner, its final SDC and the slice and PLL models of
# the corner. The path is walked back from each slice's clk pin to the
# clock root: each cell's delay (input to output) counts as cell, each net's
# (driver to load) as wire, both from the clock's propagated arrivals
# (midway between early and late, as sign-off's port budgets take them).
# Wire delay stays about the same from SS to FF while cell delay falls by
# about 1.7, so slices whose clock comes over more wire stand later
# against the top's registers at FF than at SS. Written to CLOCK_PATHS_OUT.

foreach file $::env(CLOCK_PATHS_LIBS) {
  read_liberty $file
}
read_db $::env(CLOCK_PATHS_ODB)
read_spef $::env(CLOCK_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_PATHS_SDC)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max

proc arrival_ps {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "No pin $pin_name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk_fuse]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $found clk_fuse]] 0] * 1e12}]
}

set block [ord::get_db_block]
# mean_clock_arrival answers in the SDC's unit, ps
set mean [mean_clock_arrival clk_fuse]
set out [open $::env(CLOCK_PATHS_OUT) w]
puts $out "Clock paths to the slices, corner $::env(CLOCK_PATHS_CORNER)"
puts $out "Database $::env(CLOCK_PATHS_ODB)"
puts $out "Parasitics $::env(CLOCK_PATHS_SPEF)"
puts $out [format "Mean clock arrival over the top's registers: %.1f ps" $mean]
puts $out ""
puts $out [format "%-10s %10s %12s %6s %10s %10s %10s" slice "clk (ps)" "vs mean" cells "cell (ps)" "wire (ps)" "root (ps)"]
set slices [lsort [lmap cell [get_cells -filter "ref_name == cvf_slice" *] {get_full_name $cell}]]
if {![llength $slices]} {
  error "No cvf_slice instances"
}
set details [dict create]
foreach slice $slices {
  set total [arrival_ps $slice/clk]
  if {$total eq ""} {
    error "No clk_fuse arrival at $slice/clk"
  }
  set wire 0.0
  set cell 0.0
  set cells 0
  set steps {}
  set iterm [[$block findInst $slice] findITerm clk]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set load_arrival [arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set driver_arrival [arrival_ps "[$inst getName]/[[$driver getMTerm] getName]"]
    if {$load_arrival eq "" || $driver_arrival eq ""} break
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set input $other
      }
    }
    if {$input eq ""} break
    set input_arrival [arrival_ps "[$inst getName]/[[$input getMTerm] getName]"]
    if {$input_arrival eq ""} break
    set wire [expr {$wire + $load_arrival - $driver_arrival}]
    set cell [expr {$cell + $driver_arrival - $input_arrival}]
    incr cells
    set box [[$iterm getNet] getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([$block getDbUnitsPerMicron])}]
    lappend steps [format "  %-12s net %-36s %6.1f ps wire, %5.0f um span, %2d pins; cell %s (%s) %.1f ps" \
      $slice [[$iterm getNet] getName] [expr {$load_arrival - $driver_arrival}] $span \
      [llength [[$iterm getNet] getITerms]] [$inst getName] [[$inst getMaster] getName] \
      [expr {$driver_arrival - $input_arrival}]]
    set iterm $input
  }
  if {!$cells} {
    error "No clock cell found ahead of $slice/clk"
  }
  puts $out [format "%-10s %10.1f %+12.1f %6d %10.1f %10.1f %10.1f" $slice $total [expr {$total - $mean}] \
    $cells $cell $wire [expr {$total - $cell - $wire}]]
  dict set details $slice $steps
}
puts $out ""
puts $out "Each step back from the slice's clk pin: the net's wire delay, the span"
puts $out "of its pins (half the perimeter of their box), and the cell that drives it."
dict for {slice steps} $details {
  foreach step $steps {
    puts $out $step
  }
}
puts $out ""
puts $out "root: the arrival at the input of the first buffer after the cell where"
puts $out "the walk stops, the first one back from the slice whose clock input is"
puts $out "neither A nor CLK (the test clock mux); cell and wire count the path after it."
close $out
puts "Wrote $::env(CLOCK_PATHS_OUT)"
