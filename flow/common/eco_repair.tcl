# Routed ECO for the last violations

# Read the routed database and its extraction at both corners
# CVF_ECO_BASE names the results folder of the database to repair: the
# flow's final stage for a first round, or an earlier round's. The flow's
# final stage extracts one 6_final.spef, which both corners read by
# default. Where a sign-off run of that database has extracted each corner,
# the ECO reads those instead (CVF_ECO_SPEF_SLOW and CVF_ECO_SPEF_FAST, or
# the parasitics folder of CVF_ECO_SIGNOFF_DIR): on top rebuild 3 the
# single extraction read the fused outputs' hold at FF 9.6 ps better than
# sign-off did (-12.6 against -22.2 ps).
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
set base_variant [file tail $::env(CVF_ECO_BASE)]
load_design ../$base_variant/6_final.odb ../$base_variant/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set signoff_dir ""
if {[info exists ::env(CVF_ECO_SIGNOFF_DIR)] && $::env(CVF_ECO_SIGNOFF_DIR) ne ""} {
  set signoff_dir $::env(CVF_ECO_SIGNOFF_DIR)
  puts "Sign-off run of the database: $signoff_dir"
}
foreach {corner signoff_corner} {slow SS fast FF} {
  set variable CVF_ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set spef $::env($variable)
  } elseif {$signoff_dir ne ""} {
    set spef $signoff_dir/parasitics/$signoff_corner.spef
  } else {
    set spef $::env(CVF_ECO_BASE)/6_final.spef
  }
  if {![file exists $spef]} {
    utl::error FLW 971 "No parasitics $spef for the $corner corner."
  }
  puts "Parasitics of the $corner corner: $spef"
  read_spef -corner $corner $spef
}
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
# The global route hook may set nets dont_touch for that stage's repair
# (the top's lanes, ::cvf_lane_nets); the written database releases them,
# as the flow's post global route hook does.
proc write_result {} {
  if {[info exists ::cvf_lane_nets] && [llength $::cvf_lane_nets]} {
    unset_dont_touch [get_nets $::cvf_lane_nets]
    puts "Lane nets released: [llength $::cvf_lane_nets]"
  }
  write_db $::env(RESULTS_DIR)/5_route.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "ECO on $::env(CVF_ECO_BASE)/6_final.odb"

# List the violations
proc report_violations {label} {
  puts "$label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_checks -path_delay max -group_path_count 20 -format end -slack_max 0
  report_checks -path_delay min -group_path_count 20 -format end -slack_max 0
  report_check_types -max_slew -max_capacitance -violators
}
# Setup as sign-off's modes judge it
# The flow's SDC leaves scan_en free (CVF_SCAN_FREE), so that the enable
# tree is buffered and the shift paths get hold repair in this session.
# Sign-off holds scan_en at 0 in func and at 1 in shift, so no mode times a
# path into a scan enable pin against the fusion clock. Setup is judged and
# repaired with scan_en held at 0; hold with it free. On the clean build of
# 297ec9b the slice's worst setup misses (to -8.87 ps) were all such paths
# through the enable tree, and the setup repair stopped on that tree's net
# (RSZ-0074).
set scan_free [expr {[info exists ::env(CVF_SCAN_FREE)] && $::env(CVF_SCAN_FREE) eq "1"
                     && [get_ports -quiet scan_en] ne ""}]
proc hold_scan_enable {held} {
  if {!$::scan_free} return
  if {$held} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}
# The setup items that a sign-off run's slack check fails (its report.json)
proc signoff_setup_misses {dir} {
  set report $dir/report.json
  if {![file exists $report]} {
    utl::error FLW 978 "No $report."
  }
  set script {
import json, sys
items = json.load(open(sys.argv[1]))["checks"]["slack"]["items"]
if not items:
    sys.exit("no slack items")
print(" ".join(i["name"] for i in items if "setup" in i["name"] and i["status"] != "pass"))
}
  if {[catch {exec python3 -c $script $report} result]} {
    utl::error FLW 978 "Cannot read the slack items of $report: $result"
  }
  return [string trim $result]
}
report_violations "Before the ECO"
hold_scan_enable 1
puts "Setup with scan_en held at 0 ($::scan_free):"
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end -slack_max 0
set setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
hold_scan_enable 0
set hold_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO input: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $setup_ps $hold_ps $electrical]

# Output hold against the reference that sign-off takes
# Port delays count from a reference register's clock pin. The flow's SDC
# names one register for both corners; sign-off loads one corner a session
# and names the one nearest that corner's mean arrival. On top rebuild 3
# the fused outputs missed hold by 22.2 ps in sign-off where this session
# read 12.6 ps. Where a sign-off run of the database is given, its FF
# constraints name its reference, and an output's hold against it is the
# session's slack less the amount by which that register's fast arrival
# follows the flow's reference. Without one, the fast corner's mean
# arrival stands in for sign-off's reference: on the first ECO of top
# rebuild 3 that guess was 9.2 ps early, and 5 outputs missed by up to
# 5.5 ps. Outputs under the 5 ps margin get delay buffers ahead of their
# port buffers.
source /opt/signoff/sdc.tcl
set hold_margin_ps 5.0
set buffer_prefix port_hold_[file tail $::env(RESULTS_DIR)]_
proc output_references {file} {
  set found [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_output_delay \S+ -clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
           $line -> clock reference port]} {
      dict set found $port [list $clock $reference]
    }
  }
  close $channel
  return $found
}
set references [output_references $::env(CVF_ECO_BASE)/6_final.sdc]
set signoff_references [dict create]
if {$signoff_dir ne ""} {
  set signoff_references [output_references $signoff_dir/timing/func/FF/effective.sdc]
  if {![dict size $signoff_references]} {
    utl::error FLW 977 "No output references in $signoff_dir/timing/func/FF/effective.sdc."
  }
}
proc fast_arrival_ps {clock pin_name} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $found $clock fast]} {
    utl::error FLW 973 "No fast arrival of $clock at $pin_name."
  }
  return [expr {[dict get $found $clock fast] * 1e12}]
}
# The amount by which sign-off's reference follows the flow's at FF
proc reference_offset {port} {
  lassign [dict get $::references $port] clock reference
  set target [expr {[dict exists $::signoff_references $port] ? [lindex [dict get $::signoff_references $port] 1] : ""}]
  # A top's data port group counts from its own port registers
  set group [expr {[namespace exists ::port_reference] ? [::port_reference::group_of $port] : ""}]
  if {[dict exists $::offset_cache $clock,$reference,$target,$group]} {
    return [dict get $::offset_cache $clock,$reference,$target,$group]
  }
  if {$target ne ""} {
    set offset [expr {[fast_arrival_ps $clock $target] - [fast_arrival_ps $clock $reference]}]
    set label "sign-off's FF reference $target"
  } else {
    if {$group ne ""} {
      set means [::port_reference::group_means $clock $group]
      set label "the fast mean of the $group port registers"
    } else {
      lassign [::clock_arrival::measure $clock] name pins means
      set label "the fast mean"
    }
    if {![dict exists $means fast]} {
      utl::error FLW 973 "No fast mean arrival of $clock."
    }
    set offset [expr {[dict get $means fast] * 1e12 - [fast_arrival_ps $clock $reference]}]
  }
  if {![dict exists $::reported_offsets $clock,$reference,$label]} {
    dict set ::reported_offsets $clock,$reference,$label 1
    puts [format "Output reference %s of %s: %s follows it by %.1f ps" $reference $clock $label $offset]
  }
  dict set ::offset_cache $clock,$reference,$target,$group $offset
  return $offset
}
set reported_offsets [dict create]
set offset_cache [dict create]
# An output's hold at FF against sign-off's reference, or nothing
proc output_hold_ps {port} {
  set path [find_timing_paths -to [get_ports $port] -path_delay min -scenes fast]
  if {$path eq ""} {
    return ""
  }
  return [expr {[get_property $path slack] - [reference_offset $port]}]
}
# Delay buffers ahead of an output's port buffer while its hold is short
proc delay_ahead_of_output {port limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  while {$inserted < $limit} {
    set slack [output_hold_ps $port]
    if {$slack eq "" || $slack >= $::hold_margin_ps} break
    set inst ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [llength [$inst getITerms]] < 2} {
      utl::error FLW 974 "Output $port has no driving cell."
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lassign [$inst getLocation] x y
    set name $::buffer_prefix$::port_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${::buffer_prefix}net_$::port_buffers
    puts [format "Output %s: hold %.1f ps against sign-off's reference; delay buffer %s" $port $slack $name]
    incr ::port_buffers
    incr inserted
  }
  return $inserted
}
set port_buffers 0
set short_outputs 0
foreach port [dict keys $references] {
  set slack [output_hold_ps $port]
  if {$slack ne "" && $slack < $hold_margin_ps} {
    incr short_outputs
    puts [format "ECO input: output %s holds %.1f ps against sign-off's reference at FF" $port $slack]
  }
}

# Hold misses in the other modes
# This session reads the func mode's constraints only. Sign-off's hold
# reports of the other modes (shift) name their misses under the margin,
# worst over the corners, by endpoint pin. A report that lists no path
# above the margin may leave misses out, and the ECO says so.
set other_misses [dict create]
set other_cells [dict create]
if {$signoff_dir ne ""} {
  source [file join [file dirname [info script]] hold_reports.tcl]
  set listed [dict create]
  set short [dict create]
  foreach item [other_mode_hold_paths $signoff_dir] {
    lassign $item mode corner slack_ps endpoint data_pins masters report
    dict incr listed $report
    if {$slack_ps >= $hold_margin_ps} continue
    dict incr short $report
    if {![dict exists $other_misses $endpoint] || [dict get $other_misses $endpoint] > $slack_ps} {
      dict set other_misses $endpoint $slack_ps
      # The cells that drive the path's pins, the endpoint's own left out
      set cells {}
      foreach pin [lrange $data_pins 0 end-1] {
        set split [string last / $pin]
        if {$split > 0} {
          lappend cells [string range $pin 0 [expr {$split - 1}]]
        }
      }
      dict set other_cells $endpoint [lsort -unique $cells]
    }
    puts [format "ECO input: %s mode at %s holds %.1f ps at %s" $mode $corner $slack_ps $endpoint]
  }
  dict for {report count} $short {
    if {$count == [dict get $listed $report]} {
      puts "ECO input: every path that $report lists is under the margin; it may leave some out"
    }
  }
}

# With a flat run of the base database (CVF_ECO_FLAT_DIR), the level's lane
# windows (CVF_ECO_LANES_TCL) are read before any swap.
if {[info exists ::env(CVF_ECO_FLAT_DIR)] && $::env(CVF_ECO_FLAT_DIR) ne ""} {
  if {![info exists ::env(CVF_ECO_LANES_TCL)] || $::env(CVF_ECO_LANES_TCL) eq ""} {
    utl::error FLW 985 "A flat run is named (CVF_ECO_FLAT_DIR) but no lane window script (CVF_ECO_LANES_TCL)."
  }
  source $::env(CVF_ECO_LANES_TCL)
}

# Pass the database through when nothing fails
# A level's clock trim (below) and the lane windows still run: they swap
# thresholds only, and the top's slice lanes can miss their budgets with
# every slack met.
if {$setup_ps >= 0 && $hold_ps >= 0 && $electrical == 0 && $short_outputs == 0 && ![dict size $other_misses]} {
  if {[info exists ::env(CVF_ECO_CLOCK_TCL)] && $::env(CVF_ECO_CLOCK_TCL) ne ""} {
    source $::env(CVF_ECO_CLOCK_TCL)
  }
  if {[info procs lanes_snapshot] ne "" && ![info exists ::lanes_before]} {
    utl::error FLW 985 "The level's clock script did not read the lane windows before its swaps."
  }
  if {[info procs lanes_repair] ne ""} {
    puts "[lanes_repair] threshold swaps on the slices' lane windows"
  }
  puts "Nothing to repair; the routed database passes with no wire changed"
  write_result
  exit
}

# Snapshot of every net's pins, cell masters and places
set pins_before [dict create]
foreach net [$block getNets] {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set pins_before [$net getName] [lsort $names]
}
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [$inst getLocation]
}

# A level's own clock changes, which swap thresholds only
if {[info exists ::env(CVF_ECO_CLOCK_TCL)] && $::env(CVF_ECO_CLOCK_TCL) ne ""} {
  source $::env(CVF_ECO_CLOCK_TCL)
}
if {[info procs lanes_snapshot] ne "" && ![info exists ::lanes_before]} {
  utl::error FLW 985 "The level's clock script did not read the lane windows before its swaps."
}

# A round of threshold swaps alone (CVF_ECO_SWAPS_ONLY)
# The three flavours of a cell share its layout and pins, so such a round
# keeps every wire and needs neither placement nor routing: its database
# goes on to the final report and the GDS as it is. It mends only what a
# slower threshold can: outputs short of hold against sign-off's reference,
# by the combinational cells from the port back to the register and then
# by the register's clock buffers, and the other modes' hold misses, by the
# combinational cells of the path that sign-off reports. On top rebuild 3
# the second round, which inserted 10 buffers, did not route clean.
if {[info exists ::env(CVF_ECO_SWAPS_ONLY)] && $::env(CVF_ECO_SWAPS_ONLY)} {
  # Setup is judged as the sign-off run of the database judges it, where
  # one is given: on the slice of the clean build of 57487a0 this session
  # read -0.0 ps where sign-off read +0.5 ps on the same parasitics.
  if {$signoff_dir ne ""} {
    set setup_misses [signoff_setup_misses $signoff_dir]
    puts [format "ECO input: setup %.2f ps in this session; sign-off's setup items that fail: %s" \
      $setup_ps [expr {[llength $setup_misses] ? [join $setup_misses ", "] : "none"}]]
  } else {
    # Without a sign-off run the session's figure is only reported: the
    # swaps below keep each path's setup, and sign-off judges the rest.
    set setup_misses {}
    if {$setup_ps < 0} {
      puts [format "ECO input: setup %.2f ps in this session, which a round of swaps alone does not repair" $setup_ps]
    }
  }
  if {[llength $setup_misses] || $electrical > 0} {
    utl::error FLW 979 "A round of threshold swaps alone repairs no setup, slew or capacitance violation."
  }
  set slower {SL L L R}
  source [file join [file dirname [info script]] net_drivers.tcl]
  # Capture-side swaps planned on sign-off's own sessions of the other
  # modes (CVF_ECO_SWAP_LIST, written by the level's eco_capture_plan.tcl),
  # for hold misses there whose paths have no slower cell left
  set swaps 0
  if {[info exists ::env(CVF_ECO_SWAP_LIST)] && $::env(CVF_ECO_SWAP_LIST) ne ""} {
    set channel [open $::env(CVF_ECO_SWAP_LIST)]
    foreach line [split [read $channel] \n] {
      if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
      if {[llength $line] != 2} {
        utl::error FLW 987 "Unparsed line in $::env(CVF_ECO_SWAP_LIST): '$line'."
      }
      lassign $line name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
        utl::error FLW 987 "No instance $name or master $master for the planned swap."
      }
      set before [[$inst getMaster] getName]
      if {[regsub {_(L|R|SL)$} $before ""] ne [regsub {_(L|R|SL)$} $master ""]} {
        utl::error FLW 987 "The planned swap of $name from $before to $master is no threshold swap."
      }
      replace_cell [get_cells [$inst getName]] $master
      puts "Threshold swap: $name from $before to $master (planned on sign-off's sessions)"
      incr swaps
    }
    close $channel
  }
  # Swap one cell a step slower; returns its cell before, or nothing
  proc swap_slower {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master]} {
      return ""
    }
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
      return ""
    }
    set target ${stem}[dict get $::slower $flavour]
    replace_cell [get_cells [$inst getName]] $target
    puts "Threshold swap: [$inst getName] from $master to $target"
    return $master
  }
  proc port_setup_ps {port} {
    set path [find_timing_paths -to [get_ports $port] -path_delay max -scenes slow]
    return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
  }
  set offset_cache [dict create]
  foreach port [dict keys $references] {
    set slack [output_hold_ps $port]
    if {$slack eq "" || $slack >= $hold_margin_ps} continue
    # The combinational cells from the port back to its register
    set cells {}
    set net [[$block findBTerm $port] getNet]
    for {set step 0} {$step < 8} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} break
      lappend cells $driver
      set next ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      if {$next eq ""} break
      set net $next
    }
    set register $driver
    foreach inst $cells {
      while {[output_hold_ps $port] < $hold_margin_ps} {
        set before [swap_slower $inst]
        if {$before eq ""} break
        if {[port_setup_ps $port] < $hold_margin_ps} {
          replace_cell [get_cells [$inst getName]] $before
          puts "Threshold swap: [$inst getName] back to $before, setup of $port"
          break
        }
        incr swaps
      }
    }
    # Then the register's clock, through a clock gate to the buffer ahead of
    # it (clock_driver of net_drivers.tcl)
    if {[output_hold_ps $port] < $hold_margin_ps && $register ne ""
        && [regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
      set buffer [clock_driver [get_pins "[$register getName]/CLK"]]
      while {$buffer ne "" && [output_hold_ps $port] < $hold_margin_ps} {
        set master [[$buffer getMaster] getName]
        if {[string match ICG* $master]} {
          set buffer [clock_driver [get_pins "[$buffer getName]/CLK"]]
          continue
        }
        if {![string match BUF* $master]} break
        set hold_before [sta::worst_slack_cmd min]
        set setup_before [sta::worst_slack_cmd max]
        set before [swap_slower $buffer]
        if {$before eq ""} {
          set buffer [clock_driver [get_pins "[$buffer getName]/A"]]
          continue
        }
        set offset_cache [dict create]
        set hold_after [sta::worst_slack_cmd min]
        set setup_after [sta::worst_slack_cmd max]
        if {$hold_after < min(0.0, $hold_before) || $setup_after < min(0.0, $setup_before)} {
          replace_cell [get_cells [$buffer getName]] $before
          puts "Threshold swap: [$buffer getName] back to $before, the design's worst slack"
          break
        }
        incr swaps
      }
    }
    puts [format "Output %s: hold %.1f ps against sign-off's reference, %.1f ps after the swaps" \
      $port $slack [output_hold_ps $port]]
  }
  # Hold misses of this mode at register inputs: the combinational cells of
  # the worst path, from the endpoint back, one step slower at a time while
  # the endpoint keeps 5 ps of setup at slow. On top rebuild 6 a round that
  # inserted hold buffers did not route clean (669 violations after three
  # passes, M1 and M2 spacing over the whole die, as on rebuild 3), and the
  # misses left for it were a few ps at registers fed by input ports
  # besides the outputs above.
  # The endpoints are listed first: a swap updates the timing, and a path
  # found before it can no longer be expanded (a crash on rebuild 6).
  set hold_ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    if {[get_ports -quiet $name] eq "" && $name ni $hold_ends} {
      lappend hold_ends $name
    }
  }
  foreach end_name $hold_ends {
    set endpoint [get_pins $end_name]
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -scenes fast] 0]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "output" && [get_full_name $cell] ni $cells} {
        lappend cells [get_full_name $cell]
      }
    }
    set slack [get_property $path slack]
    foreach name [lreverse $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      while {1} {
        set now [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -scenes fast] 0] slack]
        if {$now >= $hold_margin_ps} break
        set before [swap_slower $inst]
        if {$before eq ""} break
        set late [find_timing_paths -to $endpoint -path_delay max -scenes slow]
        if {$late ne "" && [get_property $late slack] < $hold_margin_ps} {
          replace_cell [get_cells $name] $before
          puts "Threshold swap: $name back to $before, setup of $end_name"
          break
        }
        incr swaps
      }
    }
    set now [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -scenes fast] 0] slack]
    puts [format "Hold at %s: %.1f ps, %.1f ps after the swaps" $end_name $slack $now]
  }
  # The other modes' misses: each combinational cell of the path one step
  # slower
  dict for {endpoint cells} $other_cells {
    set path_swaps 0
    foreach name $cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 976 "Sign-off's path to $endpoint names no cell $name."
      }
      if {[swap_slower $inst] ne ""} {
        incr swaps
        incr path_swaps
      }
    }
    if {$path_swaps} {
      puts [format "Hold in another mode at %s: %.1f ps in sign-off, its path's cells one step slower" \
        $endpoint [dict get $other_misses $endpoint]]
      continue
    }
    puts [format "Hold in another mode at %s: %.1f ps in sign-off, no slower cell left on its path (a miss under zero gets the plan's capture-side swaps)" \
      $endpoint [dict get $other_misses $endpoint]]
  }
  # Slice lane windows from a flat run of the database (CVF_ECO_FLAT_DIR),
  # pin by pin (the level's lanes_repair)
  if {[info procs lanes_repair] ne ""} {
    set lane_swaps [lanes_repair]
    incr swaps $lane_swaps
    puts "$lane_swaps threshold swaps on the slices' lane windows"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
      puts "ECO change: swapped the threshold of $name from [dict get $masters_before $name] to $master"
    }
  }
  report_violations "After the swaps"
  puts "$swaps threshold swaps; no cell moved and no wire changed"
  write_result
  puts "Wrote $::env(RESULTS_DIR)/5_route.odb"
  exit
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

# Repair slew and capacitance, then setup at slow and hold at fast
if {$electrical > 0} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
if {$setup_ps < 0} {
  hold_scan_enable 1
  repair_timing -setup -setup_margin 5 -verbose
  hold_scan_enable 0
}
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin 5 -verbose
}

# Output hold against the reference that sign-off takes
# Each output is named in the hold loop above; the delay buffers go in
# after the repairs, since a clock trim moves the reference.
set offset_cache [dict create]
foreach port [dict keys $references] {
  delay_ahead_of_output $port 3
}
puts "Added $port_buffers delay buffers ahead of output ports"

# Hold misses that sign-off reports in the other modes
# Each endpoint gets one BUFx2 for each 8 ps that it lacks of the 5 ps
# margin (the cell takes about 9 ps at FF), up to three, ahead of its pin.
set other_buffers 0
dict for {endpoint slack} $other_misses {
  set count [expr {min(3, int(ceil(($hold_margin_ps - $slack) / 8.0)))}]
  set pin [get_pins -quiet $endpoint]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    utl::error FLW 976 "Sign-off's hold miss at $endpoint names no cell input."
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  for {set n 0} {$n < $count} {incr n} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${buffer_prefix}mode_hold_$other_buffers -net_name ${buffer_prefix}mode_hold_net_$other_buffers
    incr other_buffers
  }
  set path [find_timing_paths -to $pin -path_delay max -scenes slow]
  set setup [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  puts [format "Hold in another mode at %s: %.1f ps in sign-off; %d delay buffers; setup in this mode at slow %s ps" \
    $endpoint $slack $count $setup]
}
puts "Added $other_buffers delay buffers against hold misses of the other modes"

# Tell a threshold swap from a resize
# The three flavours of a cell share its layout and pins, so a swap keeps
# every wire and needs neither legalization nor a new route.
proc same_footprint {before after} {
  return [expr {[regsub {_(L|R|SL)$} $before ""] eq [regsub {_(L|R|SL)$} $after ""]}]
}

# Legalize the new and resized cells and release the others
foreach inst $held {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master
      && ![same_footprint [dict get $masters_before $name] $master]} {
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

# List every change
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    puts "ECO change: added $name ($master)"
  } elseif {[dict get $masters_before $name] ne $master && [same_footprint [dict get $masters_before $name] $master]} {
    puts "ECO change: swapped the threshold of $name from [dict get $masters_before $name] to $master"
    continue
  } elseif {[dict get $masters_before $name] ne $master} {
    puts "ECO change: resized $name from [dict get $masters_before $name] to $master"
  } elseif {[dict get $places_before $name] ne [$inst getLocation]} {
    puts "ECO change: moved $name ($master)"
  } else {
    continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Drop the wires of every changed net and of every net of a cell near a
# changed cell (1 um, or CVF_ECO_NEAR_UM)
# Pin access on an untouched net beside a new cell can otherwise fail in
# detailed routing (DRT-1231).
set touched [dict create]
foreach net [$block getNets] {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $names]} {
    dict set touched $name 1
  }
}
set near_um [expr {[info exists ::env(CVF_ECO_NEAR_UM)] ? $::env(CVF_ECO_NEAR_UM) : 1.0}]
set near [expr {round($near_um * $dbu)}]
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
    break
  }
}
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
puts "[llength $changed_boxes] cells changed; [dict size $touched] nets changed or beside them, $dropped lost their wires"

# Route what changed
# A pin that detailed routing finds without access (DRT-1231) has its
# net's wires dropped and routed again, up to four times; top rebuild 3's
# first ECO stopped so on a ring flop's SE pin.
global_route -end_incremental
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]
  set routed_log [utl::teeStringEnd]
  if {!$failed} break
  incr attempt
  # The router's message reaches the captured text or, failing that, the
  # stage's log file
  flush stdout
  set log_file ""
  if {[info exists ::env(LOG_DIR)]} {
    foreach candidate [glob -nocomplain $::env(LOG_DIR)/*.log] {
      if {$log_file eq "" || [file mtime $candidate] > [file mtime $log_file]} {
        set log_file $candidate
      }
    }
  }
  if {$log_file ne ""} {
    set channel [open $log_file]
    append routed_log [read $channel]
    close $channel
  }
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $routed_log]
  if {$attempt > 4 || ![llength $found]} {
    error $message
  }
  set pin_name [lindex $found end]
  # The router prints the database's name, whose brackets may be escaped
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    puts "No instance $inst_name for the pin without access"
    error $message
  }
  # Drop the wires of every net of that cell and of the cells within 1 um
  set box [$inst getBBox]
  set margin [expr {round(1.0 * $dbu)}]
  global_route -start_incremental
  foreach other_inst [$block getInsts] {
    if {[[$other_inst getMaster] getType] ne "CORE"} continue
    set other_box [$other_inst getBBox]
    if {[$other_box xMax] + $margin < [$box xMin] || [$other_box xMin] - $margin > [$box xMax]
        || [$other_box yMax] + $margin < [$box yMin] || [$other_box yMin] - $margin > [$box yMax]} continue
    foreach iterm [$other_inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && [$other getWire] ne "NULL"} {
        odb::dbWire_destroy [$other getWire]
        puts "Dropped the wires of [$other getName] for $pin_name"
      }
    }
  }
  global_route -end_incremental
}
if {![design_is_routed]} {
  utl::error FLW 970 "The ECO left unrouted nets."
}

# Fill, reconnect the supplies and write the database for the final stage
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_result
puts "Wrote $::env(RESULTS_DIR)/5_route.odb"
