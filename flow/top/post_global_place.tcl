# Top after global placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Remove the blockages outside the band
# The PLL halo's blockage lies inside the band and stays.
set band_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    if {[$box yMin] == [$die yMin]} {
      set band_bottom [$box yMax]
      lappend band_blockages $blockage
    } elseif {[$box yMax] == [$die yMax]} {
      set band_top [$box yMin]
      lappend band_blockages $blockage
    }
  }
}
if {[llength $band_blockages] != 2 || ![info exists band_bottom] || ![info exists band_top]} {
  utl::error FLW 941 "Expected the two blockages outside the band, found [llength $band_blockages]."
}
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Removed the placement blockages outside the band"

# Move each port buffer next to its port
# The blockages held them in the band with the logic. A buffer goes half a
# micron inside the die edge opposite its pin, and detailed placement
# legalizes it there.
set inset [expr {round(0.5 * $dbu)}]
set moved 0
set port_buffers [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [$term getBBox]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] <= [$die xMin]} {
    set x [expr {[$die xMin] + $inset}]
  } elseif {[$pin xMax] >= [$die xMax]} {
    set x [expr {[$die xMax] - $inset - [$master getWidth]}]
  } elseif {[$pin yMax] >= [$die yMax]} {
    set y [expr {[$die yMax] - $inset - [$master getHeight]}]
  } else {
    set y [expr {[$die yMin] + $inset}]
  }
  $buffer setLocation $x $y
  dict set port_buffers [$buffer getName] 1
  incr moved
}
puts "Moved $moved port buffers to their ports"

# Bring the logic that global placement left outside the band back into it
# The blockages keep most cells in the band, but the placer still left the
# ring node's output registers, the ring clock mux and the ring reset
# synchronizer in the channels between slices 0 to 3, pulled there by their
# ports on the north edge. The channels are kept for repeaters and via
# stacks, so each such cell goes to the band's edge above or below it, and
# detailed placement legalizes it there. Port buffers stay at their ports.
set returned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $port_buffers [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y + [$master getHeight] > $band_top} {
    $inst setLocation $x [expr {$band_top - $inset - [$master getHeight]}]
    incr returned
  } elseif {$y < $band_bottom} {
    $inst setLocation $x [expr {$band_bottom + $inset}]
    incr returned
  }
}
puts "Returned $returned cells from outside the band to its edges"

# Put the forwarded clocks' root buffers at the fusion clock mux
# Each taps the clock root ahead of the tree, so it stands beside the mux's
# output and its own wire runs from there to the buffer at its pin.
set root_net [$block findNet clk_fuse_root]
if {$root_net eq "NULL"} {
  utl::error FLW 942 "No net clk_fuse_root."
}
set mux ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux [$iterm getInst]
  }
}
if {$mux eq ""} {
  utl::error FLW 943 "clk_fuse_root has no driver."
}
lassign [$mux getLocation] mux_x mux_y
foreach side {west east} {
  set buffer [$block findInst u_clock_out_$side/u_root_buffer]
  if {$buffer eq "NULL"} {
    utl::error FLW 944 "No root buffer u_clock_out_$side/u_root_buffer."
  }
  set offset [expr {$side eq "west" ? -2 * $dbu : 2 * $dbu}]
  $buffer setLocation [expr {$mux_x + $offset}] $mux_y
  puts "Put [$buffer getName] beside [$mux getName]"
}

# Buffer and repeat test_mode from its port to its loads
# test_mode selects both clock muxes and bypasses both reset synchronizers,
# all in the band, 280 um below its pin on the north edge. The constraints
# hold it at a constant in each mode, so the flow's port buffering passes it
# by, and on rebuild 2 the unbuffered net reached 495 ps of slew against
# the 320 ps limit. A buffer goes beside the loads, a repeater into each
# channel between slices that the net crosses, and a port buffer beside the
# pin; detailed placement legalizes them.
set port_name test_mode
set repeater_cell BUFx4f_ASAP7_75t_R
set term [$block findBTerm $port_name]
if {$term eq "NULL" || [$term getNet] eq "NULL"} {
  utl::error FLW 945 "No port $port_name with a net."
}
set loads [lmap iterm [[$term getNet] getITerms] {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
if {[llength $loads] == 0} {
  utl::error FLW 946 "Port $port_name drives nothing."
}
set sum_x 0.0
set sum_y 0.0
foreach iterm [[$term getNet] getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set load_x [expr {$sum_x / [llength $loads] / $dbu}]
set load_y [expr {$sum_y / [llength $loads] / $dbu}]
set pin [$term getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]

# The channels between vertically adjacent slices that lie between the
# loads and the pin, nearest the loads first
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cvf_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box yMin] [$box yMax]]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]
set channels {}
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  set below [lindex $slice_boxes [expr {$index - 1}] 1]
  set above [lindex $slice_boxes $index 0]
  set gap [expr {($above - $below) / double($dbu)}]
  set middle [expr {($above + $below) / 2.0 / $dbu}]
  if {$gap > 0 && $gap < 20 && (($middle - $load_y) * ($pin_y - $middle) > 0)} {
    lappend channels $middle
  }
}
set channels [lsort -real [expr {$pin_y > $load_y ? "-increasing" : "-decreasing"}] $channels]
set net [get_nets [[$term getNet] getName]]
insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $loads -location [list $load_x $load_y] \
  -buffer_name ${port_name}_load_buffer -net_name ${port_name}_at_loads
set index 0
foreach channel_y $channels {
  set share [expr {($channel_y - $load_y) / ($pin_y - $load_y)}]
  set x [expr {$load_x + $share * ($pin_x - $load_x)}]
  set load [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $load -location [list $x $channel_y] \
    -buffer_name ${port_name}_repeater_$index -net_name ${port_name}_repeated_$index
  incr index
}
set load [get_pins -of_objects $net -filter "direction == input"]
set inside [expr {$pin_y > $load_y ? $pin_y - 1.0 : $pin_y + 1.0}]
insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $load -location [list $pin_x $inside] \
  -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
puts [format "Buffered %s: a buffer at (%.1f, %.1f) beside its %d loads, %d repeaters in channels, a port buffer at (%.1f, %.1f)" \
  $port_name $load_x $load_y [llength $loads] $index $pin_x $inside]

# Stitch the scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
