# cvf_slice functional constraints

# Clock
create_clock -name clk_fuse -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_fuse]
set_clock_uncertainty -hold 8 [get_clocks clk_fuse]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it is derated by 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Mode
# The flow sets CVF_SCAN_FREE and leaves scan_en free, because the resizer
# buffers no constant net and the shift paths need hold repair.
set scan_free [info exists ::env(CVF_SCAN_FREE)]
if {!$scan_free} {
  # Scan shift is off in functional operation, so every flop takes its D input.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set band_inputs {bc_* rst scan_in[*]}
if {$scan_free} {
  lappend band_inputs scan_en
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports [concat {clk cur_data[*] hist_data[*]} $band_inputs]]
set_load 3 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_fuse]

# Current and history lanes from the west edge
# Each budget is the specification's delay at the die edge plus an
# allowance for the top's share, which flat timing measured (Slice port
# budgets in the specification): the port buffer and wire, the late derate
# of the top's reference register and the balance, 140 ps for the current
# lanes and 100 ps for the history lanes, whose padding binds inside the
# slice. The minimum takes the neighbours' 30 ps window and 15 ps for the
# slices' balance against the top's registers and margin: flat timing read
# slice 7's lanes up to 3.1 ps earlier than the first minimum of -40 ps.
# The history lanes are padded with SLVT buffers (flow/common/post_cts.tcl),
# which give up less setup at SS for their hold at FF than the flow's RVT
# hold buffers. Their top share is now 104 ps: flat timing on top rebuild
# 6's second round read slice 7's history lanes up to 0.4 ps over 100 ps
# at SS while its current lanes sat at their minimum at FF, a window that
# no threshold swap could open, and the slice kept 12.7 ps of setup room
# against 600 ps (sign-off run 4), 8.7 ps against 604 ps.
set_input_delay {*}$outside -max 540 [get_ports {cur_data[*]}]
set_input_delay {*}$outside -min -45 [get_ports {cur_data[*]}]
set_input_delay {*}$outside -max 604 [get_ports {hist_data[*]}]
set_input_delay {*}$outside -min -45 [get_ports {hist_data[*]}]

# Broadcast, reset and scan inputs from the band
# The broadcasts and the reset cross the trunk from the band; flat timing
# measured the top's share to the far slices up to 35 ps over the first
# budget of 500 ps, so they keep 560 ps. The chain inputs keep 500 ps.
set_input_delay {*}$outside -max 560 [get_ports {bc_* rst}]
set_input_delay {*}$outside -max 500 [get_ports [lsearch -all -inline -not -regexp $band_inputs {^(bc_\*|rst)$}]]
set_input_delay {*}$outside -min 0 [get_ports $band_inputs]

# Fused lane to the east edge
# The minimum holds the neighbours' 30 ps window and 20 ps hold time, and
# 30 ps of balance, so that the lane changes no earlier than 88 ps after the
# slice's mean clock arrival.
set_output_delay {*}$outside -max 450 [get_ports {fused_data[*]}]
set_output_delay {*}$outside -min -80 [get_ports {fused_data[*]}]

# Scan output
# The last flop of each chain drives scan_out in functional operation too.
# A chain output crosses up to 620 um of the top to the north edge, so the
# top keeps 600 ps of the cycle for it.
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
