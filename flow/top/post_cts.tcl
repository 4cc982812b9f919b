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

# Split leaves whose registers stand too far apart
# Moving a leaf buffer does not help where its registers lie on two sides
# of an obstacle: on rebuild 2 one leaf served 30 registers spread over
# 72 um around the PLL halo, and its far registers read 104 ps of clock
# slew at TT against the 60 ps limit. A leaf that still has a clock pin
# over the limit here gets a twin, a buffer of the same cell on the same
# input net. The registers, in order along the wider extent, are cut where
# the larger of the two groups' extents (width plus height) is least, the
# cut nearest the median among equals, so that registers that stand apart
# go to different buffers, however the placement estimate reads the slew
# of each group. Both buffers stand in the middle of their registers, so
# each register keeps the same number of stages from the root. The dummy
# loads stay on the first buffer. Up to three rounds.
proc leaf_loads {buffer} {
  set registers {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $buffer || [string match clkload* [$load getName]]} continue
    lappend registers $iterm
  }
  return $registers
}
proc place_at_middle {buffer iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$buffer getBBox]
  set x [expr {round($sum_x / [llength $iterms] - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($sum_y / [llength $iterms] - ([$box yMax] - [$box yMin]) / 2.0)}]
  $buffer setLocation $x $y
  return [list $x $y]
}
proc group_extent {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
# The number of registers, in the given order, that stay on the first
# buffer: the cut whose larger group extent is least, nearest the median
# among equals
proc split_cut {points} {
  set count [llength $points]
  set best_cut 0
  set best_extent 0
  set best_off 0
  for {set cut 1} {$cut < $count} {incr cut} {
    set extent [expr {max([group_extent [lrange $points 0 [expr {$cut - 1}]]],
                          [group_extent [lrange $points $cut end]])}]
    set off [expr {abs(2 * $cut - $count)}]
    if {$best_cut == 0 || $extent < $best_extent || ($extent == $best_extent && $off < $best_off)} {
      set best_cut $cut
      set best_extent $extent
      set best_off $off
    }
  }
  return $best_cut
}
set split_count 0
for {set round 0} {$round < 3} {incr round} {
  set to_split [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $clock_slew_ps} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set loads [leaf_loads $buffer]
      set leaf [expr {[llength $loads] >= 4}]
      foreach iterm $loads {
        set master [[[$iterm getInst] getMaster] getName]
        if {!([regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
          set leaf 0
        }
      }
      if {$leaf} {
        dict set to_split [$buffer getName] $buffer
      }
    }
  }
  if {![dict size $to_split]} break
  dict for {name buffer} $to_split {
    set loads [leaf_loads $buffer]
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap iterm $loads {
      list [lindex [[$iterm getInst] getLocation] $axis] $iterm
    }]]
    set cut [split_cut [lmap item $keyed {[[lindex $item 1] getInst] getLocation}]]
    set first [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 1}]
    set second [lmap item [lrange $keyed $cut end] {lindex $item 1}]
    set twin_name ${name}_twin_$split_count
    set twin [odb::dbInst_create $block [$buffer getMaster] $twin_name]
    set twin_net [odb::dbNet_create $block ${twin_name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $twin_net
    }
    lassign [place_at_middle $buffer $first] x1 y1
    lassign [place_at_middle $twin $second] x2 y2
    $twin setPlacementStatus PLACED
    puts [format "Split leaf %s over %.1f by %.1f um: %d registers stay, %d go to %s at (%.1f, %.1f)" \
      $name [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength $first] [llength $second] \
      $twin_name [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    incr split_count
  }
  global_connect
  estimate_parasitics -placement
}
puts "Split $split_count leaves"
set over 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew] && $slew > $clock_slew_ps} {
    incr over
  }
}
puts "Register clock pins over $clock_slew_ps ps at the slow corner after the split: $over"

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Repeat the long clock legs to the slices, then balance each slice
# against the top's registers at both corners
source [file join [file dirname $::env(POST_CTS_TCL)] slice_clock_legs.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] slice_balance.tcl]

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
