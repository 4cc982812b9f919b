# Timing repair after the clock tree

# Tap the root for the forwarded clocks
# The tree builder left clk_fuse_root on the clock mux's output, ahead of the
# tree's first buffer, and the root buffers beside the mux join it there.
set block [ord::get_db_block]
set root_net [$block findNet clk_fuse_root]
if {$root_net eq "NULL" || [llength $::cvf_clock_taps] != 2} {
  utl::error FLW 962 "No clk_fuse_root net or no root buffers to join to it."
}
foreach input $::cvf_clock_taps {
  $input connect $root_net
  puts "Joined [[$input getInst] getName] to clk_fuse_root"
}

# Read the constraints again now that the tree is built, so the port budgets
# count from the mean clock arrival at the registers rather than from the
# ideal clock.
set ::clock_tree_built 1
read_sdc $::env(CVF_SDC_FILE)
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# Report the tree before any change
puts "Tree as built:"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -clocks clk_fuse -scenes slow -include_internal_latency

# Bring far leaf buffers to their registers
# The tree builder can leave a leaf buffer 70 um or more from registers that
# stand apart from the rest of their cluster, and the long leaf wire then
# gives those clock pins too much slew. Each buffer that drives only clock
# pins of registers (and the tree's dummy loads), where one of them reads
# more than 45 ps at the slow corner, moves to the middle of its registers
# with its dummy loads.
set clock_slew_ps 45.0
set far_leaves [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew] || $slew <= $clock_slew_ps} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set buffer [sta::sta_to_db_inst $cell]
    set leaf [string match BUF* [get_property $cell ref_name]]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {$load ne $buffer && ![string match clkload* [$load getName]]
          && !([regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set leaf 0
      }
    }
    if {$leaf} {
      dict set far_leaves [get_full_name $cell] $buffer
    } else {
      puts [format "Clock pin %s reads %.1f ps behind %s, which drives more than registers; left as it is" \
        [get_full_name $pin] $slew [get_full_name $driver]]
    }
  }
}
dict for {name buffer} $far_leaves {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set dummies {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $buffer} continue
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$buffer getBBox]
  lassign [$buffer getLocation] old_x old_y
  set new_x [expr {round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0)}]
  set new_y [expr {round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
  $buffer setLocation $new_x $new_y
  foreach dummy $dummies {
    $dummy setLocation $new_x $new_y
  }
  puts [format "Moved leaf buffer %s from (%.1f, %.1f) to (%.1f, %.1f), the middle of its %d registers" \
    $name [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $count]
}
puts "Moved [dict size $far_leaves] leaf buffers"
estimate_parasitics -placement

# Balance each slice against the top's registers
# A slice's registers are clocked at the arrival at its clk pin plus the
# mean insertion delay inside it, which the slice's views record. A slice
# that comes more than 5 ps ahead of the mean over the top's own registers
# gets delay buffers ahead of its clk pin, unless the next buffer, by the
# last one's step, would put it more than 15 ps after them. Setup on the
# lanes into a slice pays the tree's derate on both sides (the top's
# registers late, the slice's pin early, about 50 ps at SS), while hold
# there kept 50 ps to spare, so the slices end level with the top's
# registers or a little after them. A slice that comes after them is
# reported, because no buffer can make it earlier.
set latency_file [open $::env(CVF_SLICE_LATENCY)]
lassign [gets $latency_file] latency_clock latency_corner slice_internal_ps
close $latency_file
if {![string is double -strict $slice_internal_ps]} {
  utl::error FLW 960 "No slice insertion delay in $::env(CVF_SLICE_LATENCY)."
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc top_mean_ps {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $all clk_fuse] {
    set sum [expr {$sum + [dict get $corners slow]}]
    incr count
  }
  return [ps [expr {$sum / $count}]]
}

proc slice_pin_ps {slice} {
  set pin [get_pins $slice/clk]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [ps [dict get $found clk_fuse slow]]
}

# The delay cell is the tree's own BUFx12, so that the slice's clk pin keeps
# the sharp edge with which the slice's views measured its insertion delay.
# A BUFx2 there left the slices at the ends of the stack up to 67 ps later
# in flat timing than this stage reckoned.
set delay_cell BUFx12_ASAP7_75t_L
set lead_ps 5.0
set late_ps 15.0
set slices [lsort [lmap cell [get_cells -filter "ref_name == cvf_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  utl::error FLW 961 "Found [llength $slices] slices, expected 8."
}
foreach slice $slices {
  set inserted 0
  set step_ps 20.0
  set last_ps {}
  while {1} {
    set top_ps [top_mean_ps]
    set slice_ps [expr {[slice_pin_ps $slice] + $slice_internal_ps}]
    set early_ps [expr {$top_ps - $slice_ps}]
    puts [format "Slice %s: registers at %.1f ps, top's registers at %.1f ps, %.1f ps early, %d delay buffers" \
      $slice $slice_ps $top_ps $early_ps $inserted]
    if {$early_ps < 0.0} {
      puts [format "Slice %s comes %.1f ps after the top's registers" $slice [expr {-$early_ps}]]
    }
    # The first buffer adds a stage and its wire ahead of the pin and moves
    # the slice by up to 40 ps, the later ones by about 22 ps.
    if {$last_ps ne ""} {
      set step_ps [expr {min($last_ps - $early_ps, 25.0)}]
    }
    if {$early_ps <= $lead_ps || $early_ps - $step_ps < -$late_ps || $inserted >= 16} break
    set last_ps $early_ps
    set clock_pin [get_pins $slice/clk]
    set box [[sta::sta_to_db_inst [get_cells $slice]] getBBox]
    set pin_box [[[sta::sta_to_db_inst [get_cells $slice]] findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2.0 / $dbu ? $y + 2.0 : $y - 2.0}]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list $x $y] -buffer_name ${slice}_clock_delay_$inserted -net_name ${slice}_clock_delayed_$inserted
    incr inserted
    estimate_parasitics -placement
  }
}

# Balance the two trees in shift mode
# In shift mode scan_clk reaches both trees through their clock muxes, and
# the port delays count from the mean arrival over all the top's registers.
# The ring tree is much shorter than the fusion tree, which is delayed to
# the slices' insertion, so the ring outputs changed 190 ps before their
# minimum and the chain inputs into the slices missed hold by up to 69 ps
# (rebuild 2's sign-off). Delay buffers on scan_clk ahead of the early
# tree's mux bring its registers to within 20 ps of the other tree's, and
# touch nothing that the functional clocks pass.
proc tree_means_ps {clock ring_pins fuse_pins} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  foreach pins [list $ring_pins $fuse_pins] {
    set sum 0.0
    set count 0
    foreach pin $pins {
      if {[dict exists $all $clock $pin]} {
        set sum [expr {$sum + [dict get $all $clock $pin slow]}]
        incr count
      }
    }
    if {$count != [llength $pins]} {
      utl::error FLW 963 "scan_clk reaches $count of [llength $pins] registers of a tree."
    }
    lappend means [ps [expr {$sum / $count}]]
  }
  return $means
}

set functional [::clock_arrival::latencies [::clock_arrival::macros]]
set ring_pins [dict keys [dict get $functional ring_clk]]
set fuse_pins [dict keys [dict get $functional clk_fuse]]
create_clock -name cvf_shift_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks cvf_shift_probe]
set_case_analysis 1 [get_ports test_mode]

set mux_pins [dict create]
set nets [list [[$block findBTerm scan_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[string match u_ring_clock_mux/* [$inst getName]]} {
      dict lappend mux_pins ring $pin
    } elseif {[string match u_fuse_clock_mux/* [$inst getName]]} {
      dict lappend mux_pins fuse $pin
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength [dict keys $mux_pins]] != 2} {
  utl::error FLW 964 "scan_clk does not reach both clock muxes."
}

set shift_window_ps 20.0
set shift_cell BUFx2_ASAP7_75t_L
set inserted 0
while {1} {
  lassign [tree_means_ps cvf_shift_probe $ring_pins $fuse_pins] ring_ps fuse_ps
  puts [format "Shift mode: ring registers at %.1f ps, fusion registers at %.1f ps, %d delay buffers" \
    $ring_ps $fuse_ps $inserted]
  set early [expr {$ring_ps < $fuse_ps ? "ring" : "fuse"}]
  if {abs($ring_ps - $fuse_ps) <= $shift_window_ps || $inserted >= 32} break
  set pin [lindex [dict get $mux_pins $early] 0]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set pins {}
  foreach load [dict get $mux_pins $early] {
    if {[get_full_name [get_nets -of_objects $load]] eq $net_name} {
      lappend pins $load
    }
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $shift_cell -net [get_nets -of_objects $pin] -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name ${early}_shift_delay_$inserted -net_name ${early}_shift_delayed_$inserted
  incr inserted
  estimate_parasitics -placement
}
if {abs($ring_ps - $fuse_ps) > $shift_window_ps} {
  utl::error FLW 965 [format "The trees stay %.1f ps apart in shift mode." [expr {abs($ring_ps - $fuse_ps)}]]
}

set_case_analysis 0 [get_ports test_mode]
delete_clock [get_clocks cvf_shift_probe]

# Report the tree and the worst paths before repair
puts "Before repair:"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout}

# Repair setup at slow and hold at fast, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report timing after repair
estimate_parasitics -placement
puts "After repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
