# cvf_top constraints, func mode

# Fusion clock
# Create it on the PLL output, because the PLL is a black box and its output
# pin is where the tree starts. The reference clock stops at this pin.
create_clock -name clk_fuse -period 941 [get_pins u_pll/CLK_OUT]

# Ring and PLL reference clocks
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name pll_ref_clk -period 16000 [get_ports pll_ref_clk]

# Forwarded fusion clocks
# Each port carries clk_fuse, tapped at the root after the test clock mux,
# so it is timed as a clock for slew and load. The neighbours' registers on
# the data ports are clocked from it, a lead D later, in step with ours.
create_generated_clock -name clk_out_west -source [get_pins u_pll/CLK_OUT] -divide_by 1 [get_ports clk_out_west]
create_generated_clock -name clk_out_east -source [get_pins u_pll/CLK_OUT] -divide_by 1 [get_ports clk_out_east]

# Uncertainty
# Setup uncertainty includes the PLL's 12 ps of jitter.
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate views that exist only at the typical corner by 10%
# Only the SRAM has such a view. It sits inside the slices, so it is found
# only where the slices are read flat.
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Functional mode
# Hold test_mode low, so both clock muxes pass the functional clocks and the
# reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low unless the flow leaves it free
# The flow sets CVF_SCAN_FREE to 1, so that the scan enable tree is buffered
# and the shift paths get hold repair in this mode as well.
set scan_free [expr {[info exists ::env(CVF_SCAN_FREE)] && $::env(CVF_SCAN_FREE) eq "1"}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
# Each data port group counts from the mean clock arrival at its own port
# registers, in the top and inside the slices, which is where the
# neighbours clock theirs: the forwarded clock's edge at the pin plus its
# lead D. The neighbours' registers are clocked within 30 ps of that mean,
# so each input has a minimum of -30 ps, and each output a minimum of
# -50 ps, the 30 ps window and the neighbours' 20 ps hold time. The ring
# and scan ports count from the mean over the top's registers.
set window_min_in -30
set window_min_out -50
source /opt/signoff/sdc.tcl
# Read the group helper from beside these constraints. The flow's stage
# copies of them stand in its results folder and take the path from the
# flow's settings.
set port_reference [file join [file dirname [file normalize [info script]]] port_reference.tcl]
if {![file exists $port_reference] && [info exists ::env(CVF_PORT_REFERENCE)]} {
  set port_reference $::env(CVF_PORT_REFERENCE)
}
source $port_reference
set fuse [at_mean_arrival clk_fuse]
set ring [at_mean_arrival ring_clk]
set west [at_port_group clk_fuse west]
set east [at_port_group clk_fuse east]

# Current volume
set current_in [get_ports -filter "direction == input" cur_*]
set_input_delay {*}$west -max 400 $current_in
set_input_delay {*}$west -min $window_min_in $current_in
set_output_delay {*}$west -max 400 [get_ports cur_ready]
set_output_delay {*}$west -min $window_min_out [get_ports cur_ready]

# History stream
set history_in [get_ports -filter "direction == input" hist_*]
set_input_delay {*}$west -max 500 $history_in
set_input_delay {*}$west -min $window_min_in $history_in
set_output_delay {*}$west -max 500 [get_ports hist_ready]
set_output_delay {*}$west -min $window_min_out [get_ports hist_ready]

# Fused volume
set_output_delay {*}$east -max 380 [get_ports fused_*]
set_output_delay {*}$east -min $window_min_out [get_ports fused_*]

# Register ring
set ring_in [get_ports -filter "direction == input" ring_in_*]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports
# scan_en is static in func and the scan ports are timed here only so that
# the flow buffers and repairs them. scan_en runs from the north edge to
# every slice, whose band inputs expect it by 500 ps, so it keeps 50 ps
# outside. The slice chain inputs run up to 500 um from the north edge to
# slices 6 and 7 across the slices, with repeaters only in the channels, so
# they keep 10 ps outside. The chain outputs come back the same way from the
# slices' last flops and are sampled only in shift, so they keep 10 ps
# outside and the rest of the cycle after the slice's 311 ps goes to the
# wire. The top's two chains take the same budgets, and chain 16, which
# ends on a ring register, counts against ring_clk.
set_input_delay {*}$fuse -min 0 [get_ports scan_en]
# The chain inputs keep 25 ps more hold than that here. Shift mode counts
# them from the register nearest the mean clock arrival over both trees,
# which scan_clk reaches through the clock muxes, and credits no common
# clock path between that reference and a slice's clock pin. On the
# development top of the run record (Development top on the clean build's
# slice) this SDC, with the scan enable free, read the hold of scan_in[1]
# into slice 0 at +15.0 ps and of scan_in[0] at +34.5 ps (FF, sign-off's
# parasitics of its first round), where sign-off's shift mode read -5.9 and
# +13.6 ps.
set_input_delay {*}$fuse -min -25 [get_ports scan_in*]
set fuse_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain != 16} {
    lappend fuse_chains "scan_out\[$chain\]"
  }
}
set fuse_chains [get_ports $fuse_chains]
set ring_chain [get_ports {scan_out[16]}]
set_output_delay {*}$fuse -max 10 $fuse_chains
set_output_delay {*}$fuse -min 0 $fuse_chains
set_output_delay {*}$ring -max 10 $ring_chain
set_output_delay {*}$ring -min 0 $ring_chain

# Leave scan_en and the chain inputs without a setup budget in the flow
# With scan_en free it fans out to every top flop, clock gate and slice, and
# setup repair spent itself on that static net (-527 ps into the ring's
# clock gates after the tree). A chain input runs up to 620 um from the
# north edge to slice 7, which no repeater chain crosses within the slice's
# budget, and it matters only in shift. Their hold paths stay timed.
if {!$scan_free} {
  set_input_delay {*}$fuse -max 50 [get_ports scan_en]
  set_input_delay {*}$fuse -max 10 [get_ports scan_in*]
}

# Hold the chain inputs in func mode
# A slice's scan_in reaches only the SI pin of its first scan flop, which
# scan_en, held at 0 here, keeps off the flop. The mux is inside the
# slice's timing model, which cannot see scan_en, so the chain inputs are
# held instead: you drive them to a constant in functional operation (see
# the integration notes). Shift mode times them at 10 ns.
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_in*]
}

# Crossings between the fusion and ring domains
# Every crossing passes a two-stage cvf_sync or is a shadow register that
# the commit handshake holds stable while the other side reads it. Each
# direction is bounded to one fusion period and has no hold check.

# Bound fusion to ring crossings to one fusion period
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_fuse] -to [get_clocks ring_clk]
# Drop the hold check of fusion to ring crossings
set_false_path -hold -from [get_clocks clk_fuse] -to [get_clocks ring_clk]
# Bound ring to fusion crossings to one fusion period
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk_fuse]
# Drop the hold check of ring to fusion crossings
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_fuse]

# PLL lock
# LOCK has no clock. It is read only through the two-stage cvf_sync of each
# domain, so its hold check is dropped, as for any asynchronous input, and
# the crossing check holds the synchronizer structure. OpenSTA warns that a
# black-box output is no valid start point, but it still bounds the path.

# Bound the lock output to one fusion period
set_max_delay -ignore_clock_latency 941 -from [get_pins u_pll/LOCK]
# Drop the hold check of the lock output
set_false_path -hold -from [get_pins u_pll/LOCK]

# Asynchronous resets
# rst_n and ring_rst_n are synchronized in their own domains.

# Bound rst_n to one fusion period
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
# Drop the hold check of rst_n
set_false_path -hold -from [get_ports rst_n]
# Bound ring_rst_n to one ring period
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
# Drop the hold check of ring_rst_n
set_false_path -hold -from [get_ports ring_rst_n]
