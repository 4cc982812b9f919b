# Global route setup

# Open M8 to the router under a blockage
# With M7 as the top routing layer, pin access finds no access point for the
# first connected pin of the PLL (DRT-0073), wherever the PLL stands and
# whatever its obstructions, and with M8 as the top layer it finds them. A
# routing blockage over the whole die keeps every signal off M8, which
# carries only the power grid.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set die [$block getDieArea]
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m8 && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] \
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set blocked 1
  }
}
if {!$blocked} {
  odb::dbObstruction_create $block $m8 [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  puts "Routing blockage on M8 over the die"
}

# Set the routing layers
set_routing_layers -clock M4-M7 -signal M2-M8

# Keep the flow's repair at global route off the slices' input lanes
# A lane runs from its port through the port buffer to a slice pin, and the
# clock tree stage has placed each slice where its lanes keep their budget
# margins at SS and FF (slice_balance.tcl), with the model's hold at FF
# 10.8 ps or more on rebuild 6. Global route's parasitics read those lanes'
# hold under the flow's 10 ps margin all the same, and its repair put hold
# buffers ahead of the port buffers of slices 5 to 7 (44 in all), each
# about 30 ps at SS, which cost those lanes 18 to 23 ps of their budget at
# SS; on rebuild 5 such lanes kept about 15 ps of hold routed, without
# them. The nets on both sides of each lane's port buffer are therefore
# set dont_touch for this stage's repair; post_global_route.tcl releases
# them, and the routed ECO repairs on sign-off's parasitics whatever hold
# is then short.
set ::cvf_lane_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cvf_slice"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(cur_data|hist_data)} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::cvf_lane_nets [$net getName]
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      foreach input [[$other getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend ::cvf_lane_nets [[$input getNet] getName]
        }
      }
    }
  }
}
set ::cvf_lane_nets [lsort -unique $::cvf_lane_nets]
set_dont_touch [get_nets $::cvf_lane_nets]
puts "Lane nets kept from the repair at global route: [llength $::cvf_lane_nets]"
