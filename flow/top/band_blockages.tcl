# Band placement blockages

# Keep the top's logic in the band during global placement
# Logic spread into the strips beside the slices and into the channels finds
# no horizontal capacity over the slices, and global routing overflowed
# there. The blockages cover everything north and south of the band, and
# the hook after global placement removes them again, so that port buffers,
# repeaters and the clock tree can still use the strips and channels.
set block [ord::get_db_block]
set die [$block getDieArea]
set band_bottom ""
set band_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cvf_slice"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  if {$index == 3} {
    set band_top [[$inst getBBox] yMin]
  } elseif {$index == 4} {
    set band_bottom [[$inst getBBox] yMax]
  }
}
if {$band_bottom eq "" || $band_top eq ""} {
  utl::error FLW 940 "Cannot find slices 3 and 4 around the band."
}
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $band_bottom
odb::dbBlockage_create $block [$die xMin] $band_top [$die xMax] [$die yMax]
puts "Placement blockages outside the band, [expr {($band_top - $band_bottom) / double([$block getDbUnitsPerMicron])}] um tall"
