# cvf_top routed ECO for shift mode

# Read the routed top with the shift-mode constraints and its parasitics
# The flow builds and repairs the top in func mode only, where test_mode is
# held low. In shift mode test_mode selects scan_clk for both the fusion
# and the ring domain, and the ring domain's tree is about 270 ps shorter at
# the fast corner than the fusion domain's, which is balanced to the
# slices' insertion delay. The ring domain's ports and its scan hops then
# miss hold in shift. This ECO delays scan_clk on its way into the ring
# clock mux, which only test mode uses, until both domains' registers are
# clocked together, repairs the remaining shift-mode hold misses, and
# routes what changed. On the way it mends what the first sign-off run
# found in the routed top: it takes the reset synchronizers off the scan
# chains, reorders chain 15 at LOCK's status synchronizer, brings far leaf
# clock buffers to their registers, splits the PLL grid's tall via stacks,
# buffers the test and reset nets, and routes the nets at the PLL halo
# again.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb 5_eco_shift.sdc
set_propagated_clock [all_clocks]

# Let the clock gates pass scan_clk
# test_mode holds every clock gate's SE high in shift mode, and OpenSTA then
# passes no clock edge through the gate, which would leave the gated
# registers untimed here. With SE held low instead and ENA free, the gate
# passes the clock on the same cells and wires.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}
puts "Clock gates timed as open: [llength $clock_gates]"
source $::env(FASTROUTE_TCL)
# The global route's own hook: signal routing up to M8 under the blockage
# over the die, as the route was made
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
# The route's own extraction
# The ECO times every net that the route has by its extraction. The new
# nets (the delay chain's and the hold buffers', each cell placed beside the
# pin that it drives) have no wires until they are routed. OpenROAD cannot
# estimate them beside an extraction (EST-0104), and the global route's
# estimate of every net was tried and left out: it put the fusion flops 41 ps
# and the ring flops 12 ps later than the extraction at the fast corner
# (488.3 and 252.5 ps against 446.8 and 240.9 on route 3).
set base_spef $::env(TOP_BASE_RESULTS)/6_final.spef
read_spef -corner slow $base_spef
read_spef -corner fast $base_spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Shift-mode ECO on $::env(TOP_BASE_RESULTS)/6_final.odb"

# Registers of a clock domain
# The domain is every flop whose clock pin is reached from the root net
# through buffers, inverters and clock gates. The walk keeps OpenSTA's own
# objects, since the database's names of bus registers carry escapes.
proc domain_clock_pins {root_name} {
  set root [get_nets -quiet $root_name]
  if {$root eq ""} {
    utl::error FLW 930 "Clock root net $root_name is not in the design."
  }
  set todo [list $root]
  set seen [dict create]
  set pins {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[catch {get_property $pin direction} direction] || $direction ne "input"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {[catch {get_property $cell ref_name} ref]} {
        puts "Clock walk from $root_name: no cell for pin [get_full_name $pin]"
        continue
      }
      if {$ref eq "cvf_slice" || $ref eq "cvf_pll"} continue
      if {[regexp {^(SDF|DFF)} $ref]} {
        lappend pins $pin
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell] {
        if {[get_property $output direction] ne "output"} continue
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} {
          lappend todo $next
        }
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 931 "No register found below $root_name."
  }
  return $pins
}

# Mean early arrival of scan_clk over a list of clock pins, in ps
# With both corners loaded the early arrival is the fast corner's.
proc mean_early_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 932 "No scan_clk arrival at [get_full_name $pin]."
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

set ring_pins [domain_clock_pins clk_ring_root]
set fuse_pins [domain_clock_pins clk_fuse_root]
set ring_mean [mean_early_arrival $ring_pins]
set fuse_mean [mean_early_arrival $fuse_pins]
puts [format "Before the ECO: %d ring flops at %.1f ps, %d fusion flops at %.1f ps (scan_clk, fast corner, early)" \
  [llength $ring_pins] $ring_mean [llength $fuse_pins] $fuse_mean]
report_tns -min
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 20 -format end

# Snapshot every net's pins and every cell's master
# A net whose pins change, and every net of a resized cell, loses its wires
# and is routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc inst_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
# Nets that the detailed route left in conflict at the PLL halo
# The core's M7 straps stop at the halo's edge. The detailed route left a
# few broadcast trunks that cross the band beside the PLL jogging at a
# strap's end: M7 on the strap and M6 in the halo's routing blockage. Those
# nets lose their wires here and are routed again below, with the straps'
# ends fenced for the router.
set pll_box [[$block findInst u_pll] getBBox]
set halo_dbu [expr {round(6.0 * $dbu)}]
set halo [list [expr {[$pll_box xMin] - $halo_dbu}] [expr {[$pll_box yMin] - $halo_dbu}] \
               [expr {[$pll_box xMax] + $halo_dbu}] [expr {[$pll_box yMax] + $halo_dbu}]]
set base_def $::env(RESULTS_DIR)/5_eco_base.def
write_def $base_def
set base_drc [file join [file dirname $::env(REPORTS_DIR)] base 5_route_drc.rpt]
set halo_nets [split [string trim [exec python3 [file join [file dirname [info script]] halo_nets.py] \
  $base_def $base_drc {*}$halo]] "\n"]
file delete $base_def
foreach name $halo_nets {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 938 "Net $name from the route's report is not in the database."
  }
}
puts "Nets to route again at the PLL halo: [llength $halo_nets] ($halo_nets)"

set pins_before [net_pins]
set masters_before [inst_masters]
set places_before [dict create]
foreach inst [$block getInsts] {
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


# Cells by their names as the netlist writes them
# The database escapes the brackets of bus registers; compare without.
proc eco_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  utl::error FLW 940 "No cell $name in the database."
}
proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 941 "[$inst getName] has no connected pin $pin."
  }
  return $iterm
}
proc eco_reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
# The scan inputs that a scan flop's QN feeds: SI of a scan flop, or D of
# a lockup latch
proc scan_successors {inst} {
  set result {}
  foreach iterm [[[eco_iterm $inst QN] getNet] getITerms] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI")
        || ([string match DLL* $master] && [string match scan_lockup_* [$load getName]] && $pin eq "D")} {
      lappend result $iterm
    }
  }
  return $result
}

# Take the reset synchronizers' flops off the scan chains
# The specification keeps the reset synchronizers' two flops out of scan,
# with test_mode taking the request around them, but the flow's scan swap
# made them scan flops and the stitch put them on chains. Each is bridged:
# its scan successor takes its scan predecessor's net, and its SI takes its
# own D net, so that it captures its request whatever scan_en does.
set reset_sync_flops {
  {u_fuse_reset_sync/reset_meta$_DFF_P_}
  {u_fuse_reset_sync/reset_stable$_DFF_P_}
  {u_ring_reset_sync/reset_meta$_DFF_P_}
  {u_ring_reset_sync/reset_stable$_DFF_P_}
}
foreach name $reset_sync_flops {
  set inst [eco_inst $name]
  set si [eco_iterm $inst SI]
  set d [eco_iterm $inst D]
  set successors [scan_successors $inst]
  if {[llength $successors] != 1} {
    utl::error FLW 942 "$name feeds [llength $successors] scan inputs, not one."
  }
  set predecessor [$si getNet]
  if {[$predecessor getName] eq [[$d getNet] getName]} {
    utl::error FLW 943 "$name already takes its D net on SI."
  }
  set successor [lindex $successors 0]
  puts "Off the chain: $name; [[$successor getInst] getName]/[[$successor getMTerm] getName] takes [$predecessor getName]"
  eco_reconnect $successor $predecessor
  eco_reconnect $si [$d getNet]
}

# Reorder chain 15 at LOCK's status synchronizer
# The stitch put the synchronizer's second stage ahead of its first, so
# that the first stage (sync_meta[3]) ended the ring segment of chain 15 and
# also fed the lockup latch. The two swap places: the first stage's QN then
# feeds only its second stage, on D through an inverter and on SI, and the
# second stage feeds the lockup latch.
set sync_first [eco_inst {u_ring_node/u_fuse_sync/sync_meta[3]$_DFF_P_}]
set sync_second [eco_inst {u_ring_node/u_fuse_sync/sync_stable[3]$_DFF_P_}]
set second_qn [[eco_iterm $sync_second QN] getNet]
set first_qn [[eco_iterm $sync_first QN] getNet]
if {[[[eco_iterm $sync_first SI] getNet] getName] ne [$second_qn getName]} {
  utl::error FLW 944 "The chain does not run from sync_stable\[3\] into sync_meta\[3\]."
}
set first_next [scan_successors $sync_first]
if {[llength $first_next] != 1} {
  utl::error FLW 945 "sync_meta\[3\] feeds [llength $first_next] scan inputs, not one."
}
set second_si [eco_iterm $sync_second SI]
set before [$second_si getNet]
eco_reconnect [eco_iterm $sync_first SI] $before
eco_reconnect $second_si $first_qn
eco_reconnect [lindex $first_next 0] $second_qn
puts "Chain 15: [$before getName] -> sync_meta\[3\] -> sync_stable\[3\] -> [[[lindex $first_next 0] getInst] getName]"

# Bring far leaf clock buffers to their registers
# The tree builder left a few leaf buffers 70 to 85 um from the registers
# that they clock (the ring domain's ring_out_data registers by the west
# edge, its lock and divider registers by the PLL), and sign-off read up to
# 96 ps of slew at those clock pins at the typical corner, against 60 ps.
# Each buffer that drives only clock pins of registers and lockup latches
# (and the tree's dummy loads), where one of them reads more than 50 ps at
# the slow corner, moves to the middle of its registers with those dummy
# loads. Its input wire grows by about as much as its output wire shrinks,
# and the long wire is then driven by the stronger buffer above it.
set clock_slew_ps 50.0
set far_leaves [dict create]
foreach pin [concat $ring_pins $fuse_pins] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew] || $slew <= $clock_slew_ps} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $driver direction] ne "output"} continue
    set cell [get_cells -of_objects $driver]
    set buffer [sta::sta_to_db_inst $cell]
    set leaf [string match BUF* [get_property $cell ref_name]]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {$load ne $buffer && ![string match clkload* [$load getName]]
          && !([regexp {^(SDF|DFF|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set leaf 0
      }
    }
    if {$leaf} {
      dict set far_leaves [get_full_name $cell] $buffer
    } else {
      puts [format "Clock pin %s reads %.1f ps behind %s, which drives more than registers' clock pins; left as it is" \
        [get_full_name $pin] $slew [get_full_name $driver]]
    }
  }
}
dict for {name buffer} $far_leaves {
  set out [$buffer findITerm Y]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set dummies {}
  foreach iterm [[$out getNet] getITerms] {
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
  if {!$count} {
    utl::error FLW 946 "Clock buffer $name drives no register."
  }
  set box [$buffer getBBox]
  lassign [$buffer getLocation] old_x old_y
  set new_x [expr {round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0)}]
  set new_y [expr {round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
  $buffer setPlacementStatus PLACED
  $buffer setLocation $new_x $new_y
  foreach dummy $dummies {
    $dummy setPlacementStatus PLACED
    $dummy setLocation $new_x $new_y
  }
  puts [format "Moved leaf buffer %s from (%.1f, %.1f) to (%.1f, %.1f), the middle of its %d registers, with %d dummy loads" \
    $name [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $count [llength $dummies]]
}

# Split the PLL grid's via stacks
# pdngen joins each of the PLL's M5 supply pins to the M7 strap over it
# with one via stack the height of the pin, whose M6 landing, 29.5 um tall,
# breaks the deck's 640 nm limit on M6's vertical width (M6.W.2). Each
# stack is replaced by short stacks of six cut rows at a 1.2 um pitch, each
# with one M6 rectangle over both vias' M6 enclosures, so that M6 neither
# bends nor grows taller than 454 nm there.
set m6 [[ord::get_db_tech] findLayer M6]
proc inside_pll {box} {
  global pll_box
  return [expr {[$box xMin] >= [$pll_box xMin] && [$box xMax] <= [$pll_box xMax]
                && [$box yMin] >= [$pll_box yMin] && [$box yMax] <= [$pll_box yMax]}]
}
proc short_via {via rows} {
  set block [ord::get_db_block]
  set name "[$via getName]_r$rows"
  set short [$block findVia $name]
  if {$short ne "NULL"} {
    return $short
  }
  set params [$via getViaParams]
  $params setNumCutRows $rows
  set short [odb::dbVia_create $block $name]
  $short setViaParams $params
  if {[$via getViaGenerateRule] ne "NULL"} {
    $short setViaGenerateRule [$via getViaGenerateRule]
  }
  return $short
}
proc via_m6_box {via} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  utl::error FLW 947 "Via [$via getName] has no M6 shape."
}
set stack_rows 6
set stack_pitch [expr {round(1.2 * $dbu)}]
set split_columns 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    set columns [dict create]
    foreach box [$swire getWires] {
      if {![inside_pll $box] || [$box yMax] - [$box yMin] <= round(0.64 * $dbu)} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set params [$via getViaParams]
        set layers "[[$params getBottomLayer] getName]/[[$params getTopLayer] getName]"
        if {$layers ni {M5/M6 M6/M7}} continue
        dict set columns $x $layers [list $box $via]
      } elseif {[$box getTechLayer] eq $m6} {
        dict set columns $x fill $box
      }
    }
    dict for {x parts} $columns {
      if {![dict exists $parts M5/M6] || ![dict exists $parts M6/M7]} {
        utl::error FLW 948 "A tall $supply shape over the PLL at x = [expr {$x / double($dbu)}] um is not part of an M5-M7 stack."
      }
      lassign [dict get $parts M5/M6] low_box low_via
      lassign [dict get $parts M6/M7] high_box high_via
      set y_min [$low_box yMin]
      set y_max [$low_box yMax]
      set low_short [short_via $low_via $stack_rows]
      set high_short [short_via $high_via $stack_rows]
      lassign [via_m6_box $low_short] lx1 ly1 lx2 ly2
      lassign [via_m6_box $high_short] hx1 hy1 hx2 hy2
      set rx1 [expr {min($lx1, $hx1)}]
      set rx2 [expr {max($lx2, $hx2)}]
      set ry1 [expr {min($ly1, $hy1)}]
      set ry2 [expr {max($ly2, $hy2)}]
      odb::dbSBox_destroy $low_box
      odb::dbSBox_destroy $high_box
      if {[dict exists $parts fill]} {
        odb::dbSBox_destroy [dict get $parts fill]
      }
      set stacks 0
      for {set y [expr {$y_min + $stack_pitch / 2}]} {$y + $stack_pitch / 2 <= $y_max} {incr y $stack_pitch} {
        odb::dbSBox_create $swire $low_short $x $y STRIPE
        odb::dbSBox_create $swire $high_short $x $y STRIPE
        odb::dbSBox_create $swire $m6 [expr {$x + $rx1}] [expr {$y + $ry1}] [expr {$x + $rx2}] [expr {$y + $ry2}] DRCFILL
        incr stacks
      }
      puts [format "Split the %s stack over the PLL at x = %.3f um into %d stacks of %d cut rows" \
        $supply [expr {$x / double($dbu)}] $stacks $stack_rows]
      incr split_columns
    }
  }
}
if {$split_columns != 4} {
  utl::error FLW 949 "Split $split_columns via stacks over the PLL, not its 4 supply columns."
}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[inside_pll $box] && ![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMax] - [$box yMin] > round(0.64 * $dbu)} {
        utl::error FLW 950 "An M6 shape over the PLL is still taller than 640 nm."
      }
    }
  }
}


# Delay scan_clk into the ring clock mux
# The mux is an AND of scan_clk and test_mode into an AO21, so the delay
# sits on the AND's scan_clk input and func mode never sees it. One buffer
# is inserted and its own delay measured, from its input to its output, and
# the rest of the chain follows from that step. The chain's short nets have
# no parasitics until they are routed.
set mux_and [get_cells u_ring_clock_mux/_3_]
set scan_pin [get_pins u_ring_clock_mux/_3_/A]
if {[get_full_name [get_nets -of_objects $scan_pin]] eq [get_full_name [get_nets -of_objects [get_pins u_ring_clock_mux/_3_/B]]]} {
  utl::error FLW 933 "u_ring_clock_mux/_3_ has the same net on A and B."
}
lassign [[sta::sta_to_db_inst $mux_and] getLocation] and_x and_y
set location [list [expr {double($and_x) / $dbu}] [expr {double($and_y) / $dbu}]]
set delay_cell BUFx2_ASAP7_75t_L
set stages 0
proc add_delay_stage {} {
  global scan_pin delay_cell location stages
  insert_buffer -buffer_cell $delay_cell -load_pins $scan_pin -location $location \
    -buffer_name eco_ring_scan_delay_$stages -net_name eco_ring_scan_delay_$stages
  incr stages
  # The new buffer drives the AND's input
  set driver {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $scan_pin]] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  set buffer [get_cells -of_objects $driver]
  if {[get_property $buffer ref_name] ne $delay_cell} {
    utl::error FLW 936 "The ring clock mux's scan input is not driven by the new $delay_cell."
  }
  return $buffer
}
set first [add_delay_stage]
set first_in {}
set first_out {}
foreach pin [get_pins -of_objects $first] {
  switch [get_property $pin direction] {
    input { set first_in $pin }
    output { set first_out $pin }
  }
}
set step [expr {[get_property $first_out arrival_min_rise] - [get_property $first_in arrival_min_rise]}]
if {$step <= 1.0} {
  utl::error FLW 934 "One $delay_cell delays scan_clk by only $step ps."
}
set wanted [expr {int(floor(($fuse_mean - $ring_mean) / $step + 0.5))}]
while {$stages < $wanted} {
  add_delay_stage
}
# The first buffer also splits the long net from scan_clk's branch, so the
# chain falls short of its count; add stages while the ring flops stay
# more than half a step early.
set ring_mean [mean_early_arrival $ring_pins]
set fuse_mean [mean_early_arrival $fuse_pins]
while {$ring_mean + $step / 2.0 < $fuse_mean} {
  if {$stages >= 60} {
    utl::error FLW 937 "60 stages of $delay_cell did not bring the ring flops to the fusion flops."
  }
  add_delay_stage
  set ring_mean [mean_early_arrival $ring_pins]
}
puts [format "Delayed scan_clk into the ring clock mux by %d %s of %.1f ps: ring flops at %.1f ps, fusion flops at %.1f ps" \
  $stages $delay_cell $step $ring_mean $fuse_mean]

# Repair the remaining shift-mode hold misses
# With the chain balanced at the fast corner, the ring flops are later than
# the fusion flops at the slow one, where the chain's cells slow down more
# than the trees' wires, so the fusion to ring hops need hold buffers there.
# The margin is the flow's: twice that took 1,637 buffers on route 3, where
# 98 met 10 ps, since most scan hops hold between 10 and 20 ps. The repair
# touches only scan hops and ports, since D pins and clock gate enables are
# false in shift.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Buffer the static nets that the flow left slow
# test_mode, and the reset paths behind its muxes, are held by case analysis
# in the flow's SDC, so the flow's repair never timed their long wires, and
# sign-off read up to 505 ps of slew there against the cells' 320 ps. With
# the case values lifted for this step, repair_design buffers them; the
# shift mode's values are set again after it.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Drop the wires of every net that changed
set pins_after [net_pins]
set masters_after [inst_masters]
set touched [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name master} $masters_after {
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach name $halo_nets {
  dict set touched $name 1
}

# Route the neighbours of every new, resized or moved cell again too
# A cell legalized beside a placed one can take its pin's last access
# point, and the router then stops on that untouched net (DRT-1231 on a
# scan flop's SE, 7 minutes into the first try). Every net of a cell within
# 1 um of a changed cell is routed again with it.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]
      || ([dict exists $places_before $name] && [dict get $places_before $name] ne [$inst getLocation])} {
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set near [expr {round(1.0 * $dbu)}]
set neighbours 0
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
    incr neighbours
    break
  }
}
puts "[llength $changed_boxes] cells changed; the nets of $neighbours cells beside them are routed again"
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
puts "[dict size $touched] nets changed, $dropped of them lost their wires"

# Route what changed
# Fences on M7 over the ends of the core's straps at the halo's edges keep
# the rerouted trunks on free tracks there; they go once the route is done.
global_route -end_incremental
set m7 [[ord::get_db_tech] findLayer M7]
lassign $halo halo_x1 halo_y1 halo_x2 halo_y2
set reach [expr {round(0.2 * $dbu)}]
set side [expr {round(0.1 * $dbu)}]
set depth [expr {round(0.5 * $dbu)}]
set fences {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      if {[$box xMax] < $halo_x1 || [$box xMin] > $halo_x2} continue
      set end ""
      if {[$box yMax] <= $halo_y1 && [$box yMax] >= $halo_y1 - $reach} {
        set end [$box yMax]
      } elseif {[$box yMin] >= $halo_y2 && [$box yMin] <= $halo_y2 + $reach} {
        set end [$box yMin]
      }
      if {$end eq ""} continue
      lappend fences [odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $side}] [expr {$end - $depth}] \
                        [expr {[$box xMax] + $side}] [expr {$end + $depth}]]
    }
  }
}
puts "Fenced [llength $fences] strap ends at the PLL halo"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}
if {![design_is_routed]} {
  utl::error FLW 935 "The ECO left unrouted nets."
}

# Report shift-mode timing after the ECO on the new routes' estimate
estimate_parasitics -global_routing
puts "After the ECO:"
report_tns -min
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 20 -format end
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [concat $ring_pins $fuse_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "Worst register clock slew at the slow corner: %.1f ps at %s" $worst_slew $worst_slew_pin]

# Fill and reconnect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the ECO database for the final stage
write_db $::env(RESULTS_DIR)/5_route.odb
puts "Wrote $::env(RESULTS_DIR)/5_route.odb"
