# Hold on the top's registers that input ports feed

# The flow's hold repair on global route's parasitics left the registers
# behind cur_valid short of hold after routing, on rebuild 2 (-8.2 ps at
# line_valid[0]) and on the trial of rebuild 3 (-4.9 ps at frame_active,
# -4.5 ps at cur_ready, -0.5 ps at line_valid[0], all at the fast corner),
# where it had stopped with hold misses on the slice lanes (RSZ-0064). An
# input port counts from the mean arrival at the port registers, 30 ps
# early at most, while a register clocked late in that spread needs the
# whole window as delay. Here each such register whose hold slack at the
# fast corner is under 20 ps, twice the flow's margin, gets a delay buffer
# ahead of its D pin, as long as its setup slack at the slow corner keeps
# 60 ps. Slice pins are left to the flow's repair, since a buffer there
# costs the lane's setup.

# Release the lane nets that pre_global_route.tcl kept from the repair
if {![info exists ::cvf_lane_nets] || ![llength $::cvf_lane_nets]} {
  utl::error FLW 985 "No lane nets from pre_global_route.tcl."
}
unset_dont_touch [get_nets $::cvf_lane_nets]
puts "Lane nets released: [llength $::cvf_lane_nets]"

set margin_ps 20.0
set setup_floor_ps 60.0
set hold_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

estimate_parasitics -global_routing
global_route -start_incremental
set inserted 0
for {set round 0} {$round < 4} {incr round} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 500 -slack_max $margin_ps] {
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] eq ""} continue
    set end [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq "" || [get_property $cell ref_name] eq "cvf_slice"} continue
    dict set ends [get_full_name $end] [get_property $path slack]
  }
  set added 0
  dict for {name hold} $ends {
    set pin [get_pins $name]
    set setup [get_property [find_timing_paths -to $pin -path_delay max -scenes slow] slack]
    if {$setup eq "" || $setup < $setup_floor_ps} {
      puts [format "Hold %.1f ps at %s left: setup %s ps at the slow corner" $hold $name $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_hold_$inserted -net_name port_hold_net_$inserted
    puts [format "Hold %.1f ps at %s, setup %.1f ps: delay buffer %d" $hold $name $setup $inserted]
    incr inserted
    incr added
  }
  if {!$added} break
  estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "Added $inserted delay buffers on port-fed registers"
report_worst_slack -min
report_worst_slack -max
