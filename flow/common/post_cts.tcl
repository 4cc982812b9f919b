# Timing repair after the clock tree

# Find the register tree's leaf nets
# A leaf net is reached from a clock port through buffers alone and drives
# at least one sink that is not a buffer, so clock gates never stand between
# the port and a leaf.
set block [ord::get_db_block]
proc cvf_is_repeater {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  if {![llength $cells]} {
    return 0
  }
  set cell [lindex $cells 0]
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

set leaves {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend pending [$term getNet]
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[cvf_is_repeater [$inst getMaster]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0 && $driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
}
puts "Register tree leaf nets: [llength $leaves]"

# Give each macro clock pin a buffer of its own
# The buffer is fed from two levels above the nearest leaf and stands just
# outside the macro's pin edge, so the SRAM is clocked slightly ahead of the
# registers around it. Its read takes 240 ps at the slow corner, and on a
# shared leaf its clock came 100 ps after the gather's registers.
proc cvf_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

if {![info exists ::cvf_macro_clock_pins]} {
  set ::cvf_macro_clock_pins {}
}
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach pin $::cvf_macro_clock_pins {
  lassign $pin inst_name mterm_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $mterm_name]
  lassign [$iterm getAvgXY] found px py

  # Find the nearest leaf and climb two levels
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 910 "No register tree leaf for $inst_name/$mterm_name."
  }
  set feed $best
  for {set level 0} {$level < 2} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![cvf_is_repeater [[$driver getInst] getMaster]]} break
    set above [cvf_input_net [$driver getInst]]
    if {$above eq "NULL"} break
    set feed $above
  }

  # Place the buffer outside the pin edge and connect it
  set box [$macro getBBox]
  set outward [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {$px + $outward * int(3.5 * $dbu)}]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$index]
  $buffer setLocation $x [expr {$py - int(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "Clock pin $inst_name/$mterm_name on clkbuf_macro_$index, fed from [$feed getName]"
  incr index
}
global_connect

# Read the constraints again now that the tree is built, so the port budgets
# count from the mean clock arrival at the registers rather than from the
# ideal clock.
set ::clock_tree_built 1
read_sdc $::env(CVF_SDC_FILE)
estimate_parasitics -placement

# Report the tree before repair
puts "Before repair:"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold, then legalize
repair_timing_helper

# Pad the history lanes with SLVT buffers
# A history lane runs from its pin through the input buffer and the hold
# buffers straight to its capture register, so its padding for the
# minimum budget takes most of its setup window at SS. The flow's hold
# buffer is BUFx2 in RVT, whose delay falls by a factor of 1.9 from SS to
# FF in the Liberty tables; SLVT's falls by 1.7. On the slice of Slice
# sign-off run 3 (make slice-lanes SLICE_LANES_WHATIF_SLVT=1), swapping the
# lanes' 613 buffers to SLVT took the history lanes' setup at SS from
# +14.5 to +118.8 ps and their hold at FF from +3.8 to -21.0 ps, about
# 4 ps of setup for each ps of hold. Here every buffer of each history
# lane is swapped to SLVT, and each lane short of the flow's hold margin
# at the fast corner gets more BUFx2 in SLVT ahead of its capture
# register, one at a time, while its setup at the slow corner keeps the
# same margin. The flow's own hold repair, asked to use SLVT alone, padded
# a few lanes to +36 ps and left others 6 ps short.
set hist_ports [get_ports -quiet {hist_data[*]}]
if {[llength $hist_ports]} {
  set lane_margin $::env(HOLD_SLACK_MARGIN)
  set swapped 0
  set lanes {}
  foreach port $hist_ports {
    set net [get_nets [get_full_name $port]]
    for {set length 0} {$length < 32} {incr length} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} break
      set cell [get_cells -of_objects $loads]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} break
      if {$flavour ne "SL"} {
        replace_cell $cell ${stem}SL
        incr swapped
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    if {[llength $loads] != 1} {
      utl::error FLW 931 "History lane [get_full_name $port] ends on [llength $loads] loads."
    }
    lappend lanes [list $port $loads]
  }
  if {!$swapped} {
    utl::error FLW 930 "No buffer on the history lanes to swap to SLVT."
  }
  estimate_parasitics -placement
  set added 0
  set short 0
  foreach lane $lanes {
    lassign $lane port end
    for {set count 0} {$count < 8} {incr count} {
      set hold [get_property [find_timing_paths -from $port -to $end -path_delay min -scenes fast] slack]
      set setup [get_property [find_timing_paths -from $port -to $end -path_delay max -scenes slow] slack]
      if {$hold >= $lane_margin} break
      if {$setup < 22.0 + $::env(SETUP_SLACK_MARGIN)} {
        puts [format "History lane %s: hold %.1f ps left, setup %.1f ps" [get_full_name $port] $hold $setup]
        incr short
        break
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets -of_objects $end] -load_pins $end \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hist_pad_$added -net_name hist_pad_net_$added
      incr added
      estimate_parasitics -placement
    }
  }
  puts "History lanes: $swapped buffers swapped to SLVT, $added BUFx2 in SLVT added, $short lanes left short"
}
detailed_placement
check_placement -verbose

# Report timing after repair
estimate_parasitics -placement
puts "After repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
