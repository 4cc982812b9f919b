# cvf_top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pll [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cvf_pll"} continue
  set inst
}] 0]
set pll_x [expr {[lindex [$pll getLocation] 0] / double($dbu)}]
set pll_y [expr {[lindex [$pll getLocation] 1] / double($dbu)}]
set pll_middle_x [expr {$pll_x + [[$pll getMaster] getWidth] / 2.0 / $dbu}]
set pll_middle_y [expr {$pll_y + [[$pll getMaster] getHeight] / 2.0 / $dbu}]

# Align the M7 straps with the PLL's supply columns
# The PLL's M5 pins stand at 3, 9, 15 and 21 um from its west edge (VDD,
# VSS, VDD, VSS) and its abstract leaves M6 and M7 open only above them, so
# the M7 pairs repeat every 12 um with VSS 6 um east of VDD.
set m7_width 0.544
set m7_pitch 12.0
set m7_spacing [expr {6.0 - $m7_width}]
set m7_offset [expr {fmod($pll_x + 3.0, $m7_pitch)}]

# Center the bump grid on the PLL
# VDD bumps sit 10 um west of the PLL's centre and VSS bumps 10 um east, on
# a 40 um grid for each rail, so one pair lands over the PLL.
set bump_pitch 40.0
set vdd_column [expr {fmod($pll_middle_x - 10.0, $bump_pitch)}]
set bump_row [expr {fmod($pll_middle_y, $bump_pitch)}]

# Run M9 under the bump columns at its maximum width of 2 um
set m9_width 2.0
set m9_offset $vdd_column
set m9_spacing [expr {20.0 - $m9_width}]

# Lay M8 in pairs across the bump rows
# Both rails' bumps share a row, so the pair straddles it and each bump is
# 1.6 um from an M8 strap of its own rail. A single VDD strap on the row left
# every VSS bump 10 um of M9 away from its nearest M8 via.
set m8_width 2.0
set m8_pitch 10.0
set m8_spacing 1.2
set m8_offset [expr {fmod($bump_row - ($m8_width + $m8_spacing) / 2.0, $m8_pitch)}]

# Standard cell rails and the top straps
# Stripe offsets give the centre of the first VDD strap.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -starts_with POWER -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# Add M7 pairs 3 um east of the aligned ones
# They bring every point of the M1 and M2 rails within 4.5 um of a via
# stack of its own rail, against 6 um before, and the rail between stacks
# set the drop at the clock muxes in the channels. None lands on a PLL
# supply column, and over the PLL's width the PLL grid stops them at its halo.
add_pdn_stripe -grid top -layer M7 -starts_with POWER -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_offset + 3.0}]

# Power-only layers
add_pdn_stripe -grid top -layer M8 -starts_with POWER -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -starts_with POWER -width $m9_width -spacing $m9_spacing -pitch $bump_pitch -offset $m9_offset

# Connect the layers
# Cut pitches keep the via arrays above M6 inside the deck's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins from the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cvf_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the PLL's M5 supply pins from M7 straps of its own
# The core straps over the PLL's width stop 6 um north and south of it, at
# the edge of its halo, so that the PLL's signal pins on its north edge
# reach the channel on M7 without meeting a strap of the second set, which
# lands on the FB_DIV[3] and LOCK columns. Beside the PLL the straps run on
# through the halo. The broadcast trunks to slices 4 to 7 pass the PLL on
# M7 in the halo's east and west strips and drop to M6 south of it, and a
# strap that ended at the halo's south edge left them its own column and
# then shorted their vias at its end (three router violations on both
# routes of the rebuilt top).
define_pdn_grid -name pll -voltage_domains CORE -macro -cells cvf_pll -halo {0 6 0 6}
add_pdn_stripe -grid pll -layer M7 -starts_with POWER -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 3.0
add_pdn_connect -grid pll -layers {M5 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid pll -layers {M7 M8}

# Write the bump list for static IR-drop analysis
# Each bump is a feed point on its rail's M9 strap, in um.
set sources [dict create VDD {} VSS {}]
for {set x $vdd_column} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  for {set y $bump_row} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    dict lappend sources VDD [format {["M9", %.3f, %.3f]} $x $y]
    set vss_x [expr {$x + 20.0}]
    if {$vss_x < $die_width - $m9_width} {
      dict lappend sources VSS [format {["M9", %.3f, %.3f]} $vss_x $y]
    }
  }
}
set bump_file [open $::env(TOP_BUMPS) w]
puts $bump_file "# cvf_top bumps, written by flow/top/pdn.tcl"
puts $bump_file "\[power\]"
dict for {net points} $sources {
  puts $bump_file "sources.$net = \[[join $points {, }]\]"
}
close $bump_file
puts "Wrote [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bumps to $::env(TOP_BUMPS)"
