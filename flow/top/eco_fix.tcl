# cvf_top: second routed ECO, on the first ECO's final database
# Top sign-off run 2 read the first ECO's database and failed on:
# - slew and capacitance at three HB1xp67 buffers that the first ECO's
#   repair_design put on the lockup latches' nets to the slices' scan_in
#   (854 ps, 35.8 fF against 320 ps and 23.04 fF at SS), and slew at six
#   more pins of the test and reset nets. That step ran without the flow's
#   dont-use list, which bars the *xp* cells, and saw no wire on its new nets.
# - hold at up to -24.9 ps in func and shift on a few ring-domain scan hops
#   into registers whose leaf clock buffers the first ECO moved, and -3.7 ps
#   on one fusion D pin at SS.
# This ECO reads the first ECO's extraction, so every net has wires, keeps
# the flow's dont-use list, gives each HB1xp67 that repair_design placed a
# BUFx4f, repairs slew and capacitance with the case values lifted, repairs
# hold in func mode (the failing shift endpoint is a scan hop that func
# times too), and routes what changed.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set eco_spef $::env(TOP_ECO_RESULTS)/6_final.spef
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Second ECO on $::env(TOP_ECO_RESULTS)/6_final.odb"
report_tns -min
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Snapshot of every net's pins, cell masters and places
set pins_before [dict create]
foreach net [$block getNets] {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set pins_before [$net getName] [lsort $names]
}
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [$inst getLocation]
}

# Keep every placed cell where it is
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental

# Stronger buffers in place of the barred HB1xp67
set strong [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match HB1xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong
    $inst setPlacementStatus PLACED
    incr swapped
  }
}
puts "Gave $swapped HB1xp67 buffers a BUFx4f"

# Slew and capacitance on the test and reset nets, with the case values lifted
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators

# Hold in func mode
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new and resized cells and release the others
foreach inst $held {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Drop the wires of every changed net and of every net of a cell within
# 1 um of a new, resized or moved cell (the first ECO's DRT-1231 lesson)
set touched [dict create]
foreach net [$block getNets] {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $names]} {
    dict set touched $name 1
  }
}
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]
      || [dict get $places_before $name] ne [$inst getLocation]} {
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set near [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach changed $changed_boxes {
    lassign $changed x1 y1 x2 y2
    if {[$box xMax] + $near < $x1 || [$box xMin] - $near > $x2 || [$box yMax] + $near < $y1 || [$box yMin] - $near > $y2} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
    break
  }
}
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "[llength $changed_boxes] cells changed; [dict size $touched] nets changed or beside them, $dropped lost their wires"

# Route what changed
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_fix_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 970 "The second ECO left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
puts "Wrote $::env(RESULTS_DIR)/5_route.odb"
