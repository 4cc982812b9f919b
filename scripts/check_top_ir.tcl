# cvf_top static IR drop

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
  flush stdout
}

proc finish {} {
  if {$::failures} {
    puts "FAIL count: $::failures"
    exit 1
  }
  puts "PASS: cvf_top static IR drop"
  exit 0
}

# DEF keeps fixed cells as FIXED, which odb reads back as FIRM
proc placement {inst} {
  set status [$inst getPlacementStatus]
  if {$status in {LOCKED FIRM COVER}} {
    return fixed
  }
  return $status
}

set top_odb [setting TOP_IR_ODB build/top/results/asap7/cvf_top/base/6_final.odb]
set work [setting TOP_IR_WORK build/ircheck/run]
file mkdir $work

# Write the routed top as DEF with its instance table
# The DEF is read back in a fresh session, since a database keeps the slice
# master that it was built with.
if {[setting TOP_IR_PHASE ""] eq "export"} {
  read_db $top_odb
  set block [ord::get_db_block]
  set table [open $work/instances.tsv w]
  foreach inst [$block getInsts] {
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [placement $inst]] "\t"]
  }
  close $table
  puts "Instances: [llength [$block getInsts]]"
  puts "Nets: [llength [$block getNets]]"
  write_def $work/cvf_top.def
  exit 0
}

set split [setting TOP_IR_SPLIT 1]
set slice_lef [setting TOP_IR_SLICE_LEF build/top/slice/cvf_slice.lef]
set bumps [setting TOP_IR_BUMPS signoff/cvf_top.bumps.toml]
set slice_report [setting TOP_IR_SLICE_REPORT build/signoff/cvf_slice.full/report.json]
set power_tsv [setting TOP_IR_POWER build/signoff/cvf_top.full/power/instances.tsv]
set limit_pct [setting TOP_IR_LIMIT 2.0]
set pll_limit_pct [setting TOP_IR_PLL_LIMIT 1.5]
set supply 0.7
set pll_power [expr {3.0e-3 * $supply}]
set bump_size [setting TOP_IR_BUMP_SIZE 2.0]
set platform $::env(FLOW_HOME)/platforms/asap7

puts "Database $top_odb, bumps $bumps, slice abstract $slice_lef ([expr {$split ? {split} : {as built}}])"
puts "Work folder $work"
flush stdout

# Check the inputs
foreach path [list $top_odb $slice_lef $bumps $slice_report $power_tsv views/pll/cvf_pll.lef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {$failures} {
  finish
}

# Export the database in a session of its own
puts "Exporting $top_odb"
flush stdout
if {[catch {exec env TOP_IR_PHASE=export TOP_IR_ODB=$top_odb TOP_IR_WORK=$work \
      openroad -no_splash -exit -threads 4 [info script] > $work/export.log 2>@1} message]} {
  fail "export of $top_odb failed, see $work/export.log ($message)"
  finish
}
if {![regexp {Instances: (\d+)} [exec cat $work/export.log] -> exported_count]} {
  fail "no instance count in $work/export.log"
  finish
}

# Cut the slice supply pins
if {$split} {
  if {[catch {exec python3 scripts/split_supply_pins.py $slice_lef $work/cvf_slice_split.lef} message]} {
    fail "split_supply_pins.py: $message"
    finish
  }
  puts $message
  set slice_lef $work/cvf_slice_split.lef
}

# Rebuild the top from DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef views/pll/cvf_pll.lef
read_lef $slice_lef
if {[catch {read_def $work/cvf_top.def} message]} {
  fail "read_def: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Compare the instances with the exported table
set table [open $work/instances.tsv]
set before [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  dict set before [lindex $fields 0] [lrange $fields 1 end]
}
close $table
set count [llength [$block getInsts]]
if {$count != $exported_count || $count != [dict size $before]} {
  fail "instance count $count after the rebuild, $exported_count in the database"
}
set moved 0
set macros 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master {*}[$inst getLocation] [$inst getOrient] [placement $inst]]
  if {![dict exists $before $name]} {
    fail "$name ($master) is not in the database"
    continue
  }
  if {$now ne [dict get $before $name]} {
    incr moved
    if {$moved <= 10} {
      fail "$name changed: [dict get $before $name] before, $now after"
    }
  }
  if {$master in {cvf_slice cvf_pll}} {
    incr macros
    if {![$inst isPlaced]} {
      fail "$name ($master) is not placed"
    }
  }
}
if {$moved} {
  fail "$moved instances differ from the database"
}
if {$macros != 9} {
  fail "$macros slices and PLLs found, 9 expected"
}
puts "Rebuilt $count instances, $macros of them slices and the PLL, $moved moved"

# Check every supply pin is on its rail
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not on their rail"
}

if {$failures} {
  finish
}

# Layer resistance
# The kit's values from its setRC.tcl (kohm/um for a layer at its minimum
# width, kohm for a cut), set on the technology's layers as ohm a square
# and ohm a cut, with M8 and M9 at 0.01 kohm/um (0.4 ohm a square at the
# minimum width), which the kit leaves at zero and sign-off fills in.
# The session reads no Liberty. With the cells' TT Liberty loaded, the
# solver read up to 69% of drop at buffers that the sign-off run gives
# under 1 uW (top rebuild 3's swap round); with the same grid, power and
# resistance and no Liberty it read the worst drop within 1 mV of the
# sign-off run's own figure (37.8 against 38.5 mV, at slice 0's pin centre
# with the slice pins as built). So the solver does not keep to the power
# set below for a cell that has a view.
set tech [ord::get_db_tech]
set rc_values [dict create M8 0.01 M9 0.01]
set rc_file [open $platform/setRC.tcl]
while {[gets $rc_file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name value]} {
    if {![string is double -strict $value] || $value <= 0.0} {
      fail "$platform/setRC.tcl: cannot use the line: $line"
      continue
    }
    dict set rc_values $name $value
  }
}
close $rc_file
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || ![dict exists $rc_values $name]} {
    fail "no resistance for $name in $platform/setRC.tcl"
    continue
  }
  set value [dict get $rc_values $name]
  if {[string match M* $name]} {
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / double($dbu)}]
  } else {
    $layer setResistance [expr {$value * 1000.0}]
  }
}
if {$failures} {
  finish
}
puts [format "Resistance from %s, M8 and M9 at 0.01 kohm/um: M1 %.3f ohm a square, V1 %.1f ohm a cut" \
  $platform/setRC.tcl [[$tech findLayer M1] getResistance] [[$tech findLayer V1] getResistance]]

# Power of the top cells, from the top's sign-off run
# Each top cell gets the power that the sign-off run gave it (its
# instances.tsv, from its own simulated workload at TT). OpenSTA's
# propagated activity, which this check used before, put the top's own cells
# at 353 mW on top rebuild 3 against about 6.5 mW in sign-off's workload,
# so the drop that it read there at top-row cells was not the design's.
# Slices and the PLL get their power below. A row that cannot be read, a
# power that is not a finite number from 0 to 1 W, a top cell that the run
# does not list, or a listed cell that the database does not hold fails.
set power_rows 0
set top_total 0.0
set listed [dict create]
if {[catch {open $power_tsv} tsv]} {
  fail "cannot read $power_tsv: $tsv"
  finish
}
if {[gets $tsv header] < 0 || $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_tsv: header [string map {\t |} $header]"
  close $tsv
  finish
}
while {[gets $tsv line] >= 0} {
  set fields [split $line "\t"]
  set watts [lindex $fields 5]
  if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts != $watts
      || $watts < 0.0 || $watts > 1.0} {
    fail "$power_tsv: cannot use the line: $line"
    if {$failures > 10} break
    continue
  }
  dict set listed [lindex $fields 0] [list [lindex $fields 1] $watts]
  incr power_rows
}
close $tsv
if {$failures} {
  finish
}
set unlisted 0
set mismatched 0
set applied 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master in {cvf_slice cvf_pll}} {
    dict unset listed $name
    continue
  }
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {![dict exists $listed $name]} {
    if {$signals} {
      incr unlisted
      if {$unlisted <= 10} {
        fail "$name ($master) has no power in $power_tsv"
      }
    }
    continue
  }
  lassign [dict get $listed $name] cell watts
  dict unset listed $name
  if {$cell ne $master} {
    incr mismatched
    if {$mismatched <= 10} {
      fail "$name is $master in the database and $cell in $power_tsv"
    }
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set top_total [expr {$top_total + $watts}]
  incr applied
}
if {$unlisted} {
  fail "$unlisted top cells have no power in $power_tsv"
}
if {[dict size $listed]} {
  fail "[dict size $listed] instances of $power_tsv are not in the database, first [lindex [dict keys $listed] 0]"
}
if {$failures} {
  finish
}
puts [format "Top cells: %.3f mW over %d cells from %s (%d rows)" \
  [expr {1e3 * $top_total}] $applied $power_tsv $power_rows]

# Power of the slices and the PLL
if {[catch {exec python3 -c {
import json, sys
report = json.load(open(sys.argv[1]))
print(report["name"], report["verdict"], report["figures"]["power_mw"])
} $slice_report} message] || [llength $message] != 3} {
  fail "cannot read power_mw from $slice_report: $message"
  finish
}
lassign $message slice_run slice_verdict slice_mw
if {$slice_run ne "cvf_slice"} {
  fail "$slice_report is a run of $slice_run, not cvf_slice"
}
puts "Slice power $slice_mw mW from $slice_report (run $slice_run, $slice_verdict)"
puts [format "PLL power %.2f mW (3 mA at %.2f V, data sheet)" [expr {1e3 * $pll_power}] $supply]
set slices {}
set pll ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cvf_slice {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
      lappend slices [$inst getName]
    }
    cvf_pll {
      set_pdnsim_inst_power -inst [$inst getName] -power $pll_power
      set pll [$inst getName]
    }
  }
}
if {[llength $slices] != 8 || $pll eq ""} {
  fail "[llength $slices] slices and [expr {$pll eq {} ? {no} : {one}}] PLL, 8 and one expected"
  finish
}
set total_mw [expr {1e3 * $top_total + [llength $slices] * $slice_mw + 1e3 * $pll_power}]
puts [format "Total %.2f mW" $total_mw]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Read the bumps
set bump_file [open $bumps]
set bump_text [read $bump_file]
close $bump_file
set results {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {![regexp "sources\\.$rail = \\\[(\[^\n\]*)\\\]" $bump_text -> points]} {
    fail "no sources.$rail in $bumps"
    continue
  }
  set m9 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Write the feed points, each on an M9 strap of its rail
  set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
  set vsrc [open $work/$rail.vsrc w]
  set sources 0
  foreach {all layer x y} [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
    if {$layer ne "M9"} {
      fail "$rail bump ($x, $y) is on $layer, not M9"
      continue
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on 0
    foreach box $m9 {
      lassign $box x1 y1 x2 y2
      if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
        set on 1
        break
      }
    }
    if {!$on} {
      fail "$rail bump ($x, $y) is on no M9 strap of $rail"
      continue
    }
    puts $vsrc "$x,$y,$bump_size,$volts"
    incr sources
  }
  close $vsrc
  puts "$rail: $sources bumps, each a square of $bump_size um on M9"
  if {$sources == 0} {
    fail "no bump of $rail to feed from"
    continue
  }

  # Solve the rail
  puts "Solving $rail"
  flush stdout
  if {[catch {analyze_power_grid -net $rail -vsrc $work/$rail.vsrc -voltage_file $work/$rail.voltage.csv} message]} {
    fail "analyze_power_grid on $rail: $message"
    continue
  }
  dict set results $rail $work/$rail.voltage.csv
}
if {$failures} {
  finish
}

# Read the pin voltages
puts ""
puts "Static IR drop, TT, [format %.2f $supply] V, at the supply pins"
foreach rail {VDD VSS} {
  set csv [open [dict get $results $rail]]
  gets $csv header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "[dict get $results $rail]: header $header"
    continue
  }
  set worst -1
  set slice_low {}
  set slice_high {}
  set pll_drop {}
  set cell_worst -1
  set rows 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "[dict get $results $rail]: cannot read $line"
      continue
    }
    incr rows
    lassign $fields inst pin layer x y volts
    set inst [string map {\\ {}} $inst]
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst/$pin ($x, $y) $layer"
    }
    if {$inst in $slices} {
      if {$slice_low eq "" || $drop < $slice_low} {
        set slice_low $drop
      }
      if {$slice_high eq "" || $drop > $slice_high} {
        set slice_high $drop
      }
    }
    if {$inst eq $pll} {
      set pll_drop $drop
      set pll_where "($x, $y) $layer"
    } elseif {$inst ni $slices && $drop > $cell_worst} {
      set cell_worst $drop
      set cell_where "$inst ($x, $y)"
    }
  }
  close $csv
  if {$rows == 0} {
    fail "$rail: no pin in [dict get $results $rail]"
    continue
  }
  set percent [expr {100.0 * $worst / $supply}]
  set line [format "%s worst: %.2f mV = %.3f%% at %s, over %d pins, limit %.1f%%" $rail [expr {1e3 * $worst}] $percent $where $rows $limit_pct]
  if {$percent > $limit_pct} {
    fail $line
  } else {
    puts "pass: $line"
  }
  if {$slice_low eq ""} {
    fail "$rail: no slice pin in [dict get $results $rail]"
  } else {
    puts [format "%s slices: %.2f to %.2f mV over %d slices" $rail [expr {1e3 * $slice_low}] [expr {1e3 * $slice_high}] [llength $slices]]
  }
  if {$cell_worst >= 0} {
    puts [format "%s top cells: worst %.2f mV at %s" $rail [expr {1e3 * $cell_worst}] $cell_where]
  }
  if {$pll_drop eq ""} {
    fail "$rail: no pin of $pll in [dict get $results $rail]"
    continue
  }
  set percent [expr {100.0 * $pll_drop / $supply}]
  set line [format "%s at %s/%s: %.2f mV = %.3f%% at %s, limit %.1f%%" $rail $pll $rail [expr {1e3 * $pll_drop}] $percent $pll_where $pll_limit_pct]
  if {$percent > $pll_limit_pct} {
    fail $line
  } else {
    puts "pass: $line"
  }
}
finish
