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
set slice_lib [file join [file dirname $slice_lef] cvf_slice_typical.lib]
set bumps [setting TOP_IR_BUMPS signoff/cvf_top.bumps.toml]
set slice_report [setting TOP_IR_SLICE_REPORT build/signoff/cvf_slice.full/report.json]
set sdc [setting TOP_IR_SDC flow/top/cvf_top.sdc]
set limit_pct [setting TOP_IR_LIMIT 2.0]
set pll_limit_pct [setting TOP_IR_PLL_LIMIT 1.5]
set supply 0.7
set pll_power [expr {3.0e-3 * $supply}]
set input_activity [setting TOP_IR_ACTIVITY 0.1]
set bump_size [setting TOP_IR_BUMP_SIZE 2.0]
set platform $::env(FLOW_HOME)/platforms/asap7

puts "Database $top_odb, bumps $bumps, slice abstract $slice_lef ([expr {$split ? {split} : {as built}}])"
puts "Work folder $work"
flush stdout

# Check the inputs
foreach path [list $top_odb $slice_lef $slice_lib $bumps $slice_report $sdc views/pll/cvf_pll.lef views/pll/cvf_pll_tt.lib] {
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

# Read the typical corner
# Sign-off judges power and IR drop at the typical corner unless its
# configuration names another, and the top's configuration does not.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $path
    }
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
read_liberty views/pll/cvf_pll_tt.lib
read_liberty $slice_lib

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

# Check every cell with signal pins has a typical view
# Taps and other cells without signal pins draw no power and have none.
set missing {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set name [$cell getName]
    set signals 0
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals && [llength [get_lib_cells -quiet */$name]] == 0 && $name ni $missing} {
      lappend missing $name
    }
  }
}
set used_missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $missing && $name ni $used_missing} {
    lappend used_missing $name
  }
}
foreach name $used_missing {
  fail "no typical Liberty for $name"
}
if {$failures} {
  finish
}

# Layer resistance
# The kit's values, with M8 and M9 at 0.01 kohm/um (0.4 ohm a square at the
# minimum width), which the kit leaves at zero and sign-off fills in.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
puts "Resistance from $platform/setRC.tcl, M8 and M9 at 0.01 kohm/um"

# Power of the top cells
read_sdc $sdc
estimate_parasitics -placement
set_power_activity -input -activity $input_activity
# The PLL's LOCK output has no clock, so OpenSTA takes it as a source with
# the inputs' activity over no period, an infinite density (top rebuild 3).
# The flag changes only when the PLL gains or loses lock, which is rare
# against any clock, so it is taken at a density of zero.
set_power_activity -pins [get_pins u_pll/LOCK] -density 0
set design [sta::design_power [sta::cmd_scene]]
# The groups' totals: sequential, combinational, clock (in this OpenSTA),
# macro and pad, after the design's own. The top cells are every group but
# the macros, whose power comes from the slices' sign-off run and the PLL's
# data sheet below. On top rebuild 3 OpenSTA read the PLL's switching power
# as infinite, so the top cells are summed rather than taken from the
# design's total less the macros.
set groups [expr {[llength $design] == 24 ? {4 8 12 20} : {4 8 16}}]
set macro_total [lindex $design [expr {[llength $design] == 24 ? 19 : 15}]]
set top_total 0.0
foreach group $groups {
  set value [lindex $design [expr {$group + 3}]]
  if {![string is double -strict $value] || $value != $value || abs($value) > 1e3} {
    fail "OpenSTA gives the top cells' power group at $group as $value"
    finish
  }
  set top_total [expr {$top_total + $value}]
}
puts [format "Top cells: %.3f mW from OpenSTA at TT, inputs at %.2f transitions a cycle, clocks from %s (macros' own Liberty %s mW)" \
  [expr {1e3 * $top_total}] $input_activity $sdc \
  [expr {[string is double -strict $macro_total] && abs($macro_total) < 1e3 ? [format %.3f [expr {1e3 * $macro_total}]] : $macro_total}]]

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
