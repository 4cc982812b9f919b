# Slice port budgets in the flat design

# Sourced by flat_timing.tcl after the timing, in the same session. Every
# time is in seconds until it is written out in ps.
#
# With M the mean clock arrival over one slice's own registers (as in the
# signoff SDC helper: midway between the early and late latency of each
# register's active edge, SRAMs and clock gates left out, then the mean), T
# the clock period, and the slice SDC's uncertainties U_setup and U_hold:
#
#   input, SS   margin = M + B_in_max  - A_max(latest load inside the slice)
#   input, FF   margin = A_min(driver outside the slice) - M - B_in_min
#   output, SS  margin = R_max(driver inside the slice) - (M + T - B_out_max - U_setup)
#   output, FF  margin = (M + U_hold - B_out_min) - R_min(driver inside the slice)
#
# A is an arrival and R a required time of the mode's slice clock, at leaf
# pins on the net that crosses the slice's edge. Every check reads the pin
# on the side that makes it harder: the wire between that pin and the
# slice's edge counts against the slice, so the margins are pessimistic by
# that wire. A minimum budget may be negative, as on the lanes, and enters
# the FF margins with its sign. A margin below zero fails, and so does a
# port that the mode's clock does not time. Unread inputs pass only where
# the slice configuration allows them, and ports that the mode holds
# constant are listed apart.

set budget_clock [expr {$mode eq "shift" ? "scan_clk" : "clk_fuse"}]
set budget_period [[sta::find_clock $budget_clock] period]
set slice_sdc $::env(FLAT_SLICE_SDC)

# Read the slice's uncertainties from its own SDC
set uncertainty(setup) ""
set uncertainty(hold) ""
set channel [open $slice_sdc]
foreach text [split [read $channel] \n] {
  if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)} $text -> kind value]} {
    set uncertainty($kind) [sta::time_ui_sta $value]
  }
}
close $channel
foreach kind {setup hold} {
  if {$uncertainty($kind) eq ""} {
    problem "no $kind uncertainty in $slice_sdc"
    set uncertainty($kind) 0.0
  }
}

# Read the budgets from the slice's sign-off configuration
# Only [[timing.port]] and [[allow]] tables are read. A line inside them that
# is not understood fails the run, so that a new key is never skipped silently.
source [file join [file dirname [info script]] slice_config.tcl]
set budget_entries {}
set allowed_unread {}
lassign [::slice_config::tables $slice_config {timing.port allow}] tables problems
foreach message $problems {
  problem $message
}
foreach item $tables {
  lassign $item table entry
  if {$table eq "timing.port"} {
    set known 1
    foreach key [dict keys $entry] {
      if {$key ni {name modes input_ns output_ns driver load_ff optional against both_edges}} {
        problem "unknown key '$key' under \[\[timing.port\]\] in $slice_config"
        set known 0
      }
    }
    if {$known} {
      lappend budget_entries $entry
    }
  } elseif {[dict exists $entry what] && [dict get $entry what] eq "unread_input"} {
    lappend allowed_unread {*}[dict get $entry names]
  }
}
progress "[llength $budget_entries] port entries read from $slice_config"

# Change budgets for a trial run
# FLAT_BUDGET_OVERRIDE holds entries such as "cur_data*=input:0.30" (the
# maximum, with the configuration's minimum) or "fused_data*=output:-0.02:0.48"
# (both), in ns, which go ahead of the configuration's.
set overrides {}
if {[info exists ::env(FLAT_BUDGET_OVERRIDE)]} {
  foreach item $::env(FLAT_BUDGET_OVERRIDE) {
    set number {-?[0-9]+(?:\.[0-9]*)?}
    if {![regexp "^(\[^=\]+)=(input|output):(?:($number):)?($number)\$" $item -> name direction low high]} {
      problem "unreadable FLAT_BUDGET_OVERRIDE entry '$item'"
      continue
    }
    lappend overrides [dict create name $name ${direction}_ns [list $low $high]]
    note "budget override $name $direction min [expr {$low eq "" ? "as configured" : "$low ns"}], max $high ns"
  }
}

# Find the budget of one port, the first matching entry for each direction
# An override without a minimum takes the minimum of the next matching entry.
proc budget_of {port direction} {
  global mode
  set found ""
  set low ""
  foreach entry [concat $::overrides $::budget_entries] {
    if {![string match [dict get $entry name] $port]} continue
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
    if {![dict exists $entry ${direction}_ns]} continue
    lassign [dict get $entry ${direction}_ns] entry_low entry_high
    if {$found eq ""} {
      set found [dict get $entry name]
      set high $entry_high
    }
    set low $entry_low
    if {$low ne ""} {
      return [list $found [expr {$low * 1e-9}] [expr {$high * 1e-9}]]
    }
  }
  if {$found ne ""} {
    problem "override of $port $direction has no minimum to take from the configuration"
  }
  return {}
}

# Mean clock arrival of each slice
set latencies [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_slice_\d+)/} $name -> slice]} {
    set slice top
  }
  if {[[[$pin instance] cell] name] eq "fakeram_256x64"} continue
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set found [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $found $budget_clock]} continue
  dict lappend latencies $slice [lindex [dict get $found $budget_clock] 1]
}
set means {}
foreach slice [concat $slices top] {
  if {![dict exists $latencies $slice]} {
    problem "$slice: no register clocked by $budget_clock"
    continue
  }
  set values [dict get $latencies $slice]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $slice $mean
  progress "$slice: mean arrival of $budget_clock [ps $mean] ps over [llength $values] registers"
}

# Compare with the mean that the top's SDC referred its ring and scan ports to
# flat_timing.tcl narrows the SDC helper's registers to the top's, as in the
# top's own sign-off with the slices as macros, so the reference should
# equal the top's mean. The data ports count from their own groups' port
# registers instead. The flat mean over every register is shown beside it.
set reference_mean [sta::time_ui_sta [mean_clock_arrival $budget_clock]]
set every [concat {*}[dict values $latencies]]
set flat_mean [expr {[llength $every] ? [tcl::mathop::+ {*}$every] / [llength $every] : 0.0}]
progress "mean arrival of $budget_clock: [ps $reference_mean] ps as the top's SDC takes it, [ps $flat_mean] ps over every register"

# Worst arrival or required time of the budget clock at a leaf pin
# Data of other clocks is noted in other_clocks, so that a port timed only
# by another clock is not taken for one with no timed path.
source [file join [file dirname [info script]] path_times.tcl]
proc pin_time {pin side kind} {
  global other_clocks
  lassign [::path_times::worst $pin $side $kind $::budget_clock] best others
  foreach clock $others {
    dict set other_clocks $clock 1
  }
  return $best
}

# Check every port of every slice
set check_side [expr {$corner eq "FF" ? "min" : "max"}]
set rows {}
set total_fails 0
set total_open 0
set states {fail unconstrained other_clock unloaded unread constant pass}
set open_states {unconstrained other_clock unloaded}
set worst_margin ""
set worst_pin ""
foreach slice $slices {
  if {![dict exists $means $slice]} continue
  set mean [dict get $means $slice]
  foreach hpin [get_pins $slice/*] {
    set port [get_name $hpin]
    set direction [expr {[get_property $hpin direction] eq "output" ? "output" : "input"}]
    set budget [budget_of $port $direction]
    set bare [regsub {\[\d+\]$} $port ""]
    if {![llength $budget]} {
      dict lappend unbudgeted $bare $slice/$port
      continue
    }
    lassign $budget group low high
    set group "$group $direction"

    # Find the leaf pins on each side of the edge
    set inside {}
    set outside {}
    set net [$hpin net]
    if {$net ne "NULL" && $net ne ""} {
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set leaf [$pins next]
        if {![$leaf is_leaf] && ![$leaf is_top_level_port]} continue
        set here [string match "$slice/*" [get_full_name $leaf]]
        if {$direction eq "input" && !$here && [$leaf is_driver]} {
          lappend outside $leaf
        } elseif {$direction eq "input" && $here && [$leaf is_load]} {
          lappend inside $leaf
        } elseif {$direction eq "output" && $here && [$leaf is_driver]} {
          lappend inside $leaf
        }
      }
      $pins finish
    }

    # Compute the margin
    # A port that the mode's case analysis holds at 0 or 1 has no timing.
    set margin ""
    set state ""
    set other_clocks {}
    set constant 0
    foreach leaf [concat $inside $outside] {
      if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
        set constant 1
      }
    }
    if {$constant} {
      set state constant
    } elseif {$direction eq "input" && ![llength $inside]} {
      set state [expr {$bare in $allowed_unread ? "unread" : "unloaded"}]
    } elseif {$direction eq "input" && $check_side eq "max"} {
      set times {}
      foreach leaf $inside {
        set time [pin_time $leaf max arrival]
        if {$time ne ""} { lappend times $time }
      }
      if {[llength $times]} {
        set margin [expr {$mean + $high - [tcl::mathfunc::max {*}$times]}]
      }
    } elseif {$direction eq "input"} {
      set times {}
      foreach leaf $outside {
        set time [pin_time $leaf min arrival]
        if {$time ne ""} { lappend times $time }
      }
      if {[llength $times]} {
        set margin [expr {[tcl::mathfunc::min {*}$times] - $mean - $low}]
      }
    } elseif {$check_side eq "max"} {
      set times {}
      foreach leaf $inside {
        set time [pin_time $leaf max required]
        if {$time ne ""} { lappend times $time }
      }
      if {[llength $times]} {
        set margin [expr {[tcl::mathfunc::min {*}$times] - ($mean + $budget_period - $high - $uncertainty(setup))}]
      }
    } else {
      set times {}
      foreach leaf $inside {
        set time [pin_time $leaf min required]
        if {$time ne ""} { lappend times $time }
      }
      if {[llength $times]} {
        set margin [expr {($mean + $uncertainty(hold) - $low) - [tcl::mathfunc::max {*}$times]}]
      }
    }
    if {$state eq "" && $margin eq ""} {
      set state [expr {[dict size $other_clocks] ? "other_clock" : "unconstrained"}]
    } elseif {$state eq ""} {
      set state [expr {$margin < 0 ? "fail" : "pass"}]
    }
    lappend rows [list $slice $group $slice/$port $state $margin [dict keys $other_clocks]]
    incr total_fails [expr {$state eq "fail"}]
    incr total_open [expr {$state in $open_states}]
    if {$margin ne "" && ($worst_margin eq "" || $margin < $worst_margin)} {
      set worst_margin $margin
      set worst_pin $slice/$port
    }
  }
}

# Write the budget report
set kind [expr {$check_side eq "max" ? "late (setup)" : "early (hold)"}]
set report [open $out/budgets.rpt w]
puts $report "Slice port budgets, $kind, mode $mode, corner $corner"
puts $report ""
puts $report "Clock $budget_clock, period [ps $budget_period] ps, slice uncertainty setup [ps $uncertainty(setup)] ps, hold [ps $uncertainty(hold)] ps"
puts $report "Estimate: [expr {$estimate ? "yes, not a sign-off figure" : "no"}]"
puts $report ""
puts $report [format "%-10s %12s" slice "M (ps)"]
dict for {slice mean} $means {
  puts $report [format "%-10s %12s" $slice [ps $mean]]
}
puts $report [format "%-10s %12s" flat [ps $flat_mean]]
puts $report [format "%-10s %12s" reference [ps $reference_mean]]
puts $report ""
puts $report "The top row is the mean over the top's own registers, the flat row the mean"
puts $report "over every register but the SRAMs, and the reference row the mean to which"
puts $report "the top's SDC refers its ring and scan port delays here. The data ports'"
puts $report "references are listed in the session's timing report."
puts $report ""
puts $report "A port is open when the budget clock has no timed path through it:"
puts $report "unconstrained (no clock at all), other_clock (timed only from or to another"
puts $report "clock) or unloaded (an input with no load inside the slice that the"
puts $report "configuration does not allow as unread)."
puts $report ""
puts $report [format "%-10s %-20s %6s %6s %6s %6s %6s %12s  %s" slice group pins fail open unread fixed "worst (ps)" "worst pin"]
set groups [dict create]
foreach row $rows {
  lassign $row slice group pin state margin
  set key [list $slice $group]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create pins 0 fail 0 open 0 unread 0 constant 0 worst "" at ""]
  }
  dict with groups $key {
    incr pins
    if {$state in $open_states} {
      incr open
    } elseif {$state ne "pass"} {
      incr $state
    }
    if {$margin ne "" && ($worst eq "" || $margin < $worst)} {
      set worst $margin
      set at $pin
    }
  }
}
dict for {key values} $groups {
  lassign $key slice group
  dict with values {
    puts $report [format "%-10s %-20s %6d %6d %6d %6d %6d %12s  %s" $slice $group $pins $fail $open $unread $constant \
      [expr {$worst eq "" ? "-" : [ps $worst]}] $at]
  }
}
puts $report ""
if {[info exists unbudgeted]} {
  dict for {bare names} $unbudgeted {
    puts $report "No budget in mode $mode: $bare ([llength $names] pins)"
  }
}
set counts [dict create]
foreach state $states {
  dict set counts $state 0
}
foreach row $rows {
  lassign $row slice group pin state margin clocks
  dict incr counts $state
  if {$state ne "pass"} {
    puts $report [format "%-14s %10s  %s%s" $state [expr {$margin eq "" ? "-" : [ps $margin]}] $pin \
      [expr {[llength $clocks] ? " (data of [join $clocks {, }])" : ""}]]
  }
}
# Every pin's margin, for a routed ECO that mends lanes pin by pin
set table [open $out/budget_pins.tsv w]
puts $table "slice\tgroup\tpin\tstate\tmargin_ps"
foreach row $rows {
  lassign $row slice group pin state margin
  puts $table [join [list $slice $group $pin $state [expr {$margin eq "" ? "-" : [ps $margin]}]] \t]
}
close $table
set verdict [expr {$total_fails || $total_open || ![llength $rows] ? "FAIL" : "PASS"}]
set line "BUDGETS $verdict mode=$mode corner=$corner pins=[llength $rows] failing=$total_fails"
foreach state $open_states {
  append line " $state=[dict get $counts $state]"
}
append line " worst_ps=[expr {$worst_margin eq "" ? "none" : [ps $worst_margin]}] at=$worst_pin"
puts $report $line
close $report
progress $line
lappend figures budget_worst_ps [expr {$worst_margin eq "" ? "none" : [ps $worst_margin]}] budget_failing_pins $total_fails budget_open_pins $total_open
if {$total_fails} {
  problem "$total_fails slice port pins miss their budget, worst [ps $worst_margin] ps at $worst_pin"
}
if {$total_open} {
  set kinds {}
  foreach state $open_states {
    if {[dict get $counts $state]} {
      lappend kinds "[dict get $counts $state] $state"
    }
  }
  problem "$total_open slice port pins have no timed path of $budget_clock ([join $kinds {, }])"
}
if {![llength $rows]} {
  problem "no slice port was checked"
}
