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

# Stitch the scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
