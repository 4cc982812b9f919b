# cvf_top: give the routed ECO's nets names that no cell has
# The ECO's delay chain named each buffer and the net that it drives alike
# (insert_buffer -buffer_name and -net_name), and OpenROAD keeps cells and
# nets apart, but a Verilog module has one name space: Verilator stopped on
# the first netlist written from the ECO ("Found definition of
# 'u_ring_clock_mux/eco_ring_scan_delay_...' as a CELL but expected a
# variable"). Each net that shares its name with a cell takes the suffix
# _net. Nothing else changes: no cell, wire or connection.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $cells $name]} continue
  set new "${name}_net"
  if {[$block findNet $new] ne "NULL" || [dict exists $cells $new]} {
    utl::error FLW 960 "Cannot rename net $name: $new is taken."
  }
  $net rename $new
  incr renamed
}
foreach net [$block getNets] {
  if {[dict exists $cells [$net getName]]} {
    utl::error FLW 961 "Net [$net getName] still has a cell's name."
  }
}
puts "Renamed $renamed nets that shared a cell's name"
write_db $::env(RESULTS_DIR)/5_route.odb
