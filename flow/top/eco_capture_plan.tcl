# Setup swaps, and capture-side swaps for hold misses, that the routed
# ECO's session cannot time
#
# Run in openroad ahead of a round of threshold swaps (eco.mk). The ECO's
# session reads the func constraints with both corners loaded. Sign-off
# also times the shift mode, one corner a session, and on rebuild 6's
# second round it failed there on one path alone: rst_n into the fusion
# reset synchronizer's first stage, -4.5 ps at FF, behind a port buffer,
# three wire buffers and a NAND that were all RVT already. In func that
# path has no hold check (the reset is asynchronous there), so the ECO's
# session cannot see what a swap does to it.
#
# The same holds in func for a path whose data cells are all RVT already:
# on the release build of d0b3939 the third round left three func hold
# misses of up to -0.4 ps at FF, two of them after the second round had
# slowed every cell on their paths.
#
# For each hold miss under zero that the sign-off run (CVF_PLAN_SIGNOFF)
# reports in any mode, whose data path holds no cell with a slower
# threshold left, this script moves the capture side earlier: the
# endpoint's register, then the buffers that clock it, nearest first, one
# threshold faster at a time. Each step is timed in a fresh session of
# that mode and corner as the sign-off run reads it (eco_mode_session.tcl),
# and kept where it raises the endpoint's slack; the steps stop once the
# endpoint holds CVF_PLAN_TARGET_PS (1 ps). A step also moves the other
# registers on that buffer, so the kept list is then timed in every mode
# and corner that the run timed, and the script stops with an error where
# it would lower any worst slack there under zero.
#
# Setup is planned the same way, and first: on the release build of
# 90115aa the ECO's session read the setup of cur_valid to
# u_refill_seq/cur_ready 41 ps better than sign-off did (+18.5 against
# -22.7 ps at SS), because it counted the west inputs' delays from another
# register than sign-off's helper takes. For each endpoint whose worst path
# sets up under CVF_PLAN_SETUP_TARGET_PS (10 ps) in a func session of the
# sign-off run (each corner's, as eco_mode_session.tcl lists them), the
# cells of that path, slowest first, go one threshold faster at a time, each step
# timed in that mode and corner's session and kept where it raises the
# endpoint's slack, until the endpoint reaches the target. A faster cell
# shortens hold paths through it as well: where the kept list would lower
# a worst slack of any mode and corner under zero, the last setup swaps
# are dropped one at a time until it does not. The script stops with an
# error where an endpoint stays under zero.
#
# Writes CVF_PLAN_OUT: one line a swap, "instance master", with comments
# that give the misses and the slacks. With no such miss the list is empty.
set signoff $::env(CVF_PLAN_SIGNOFF)
set out $::env(CVF_PLAN_OUT)
set work [file dirname $out]
set session_script [file join [file dirname [info script]] eco_mode_session.tcl]
set target_ps [expr {[info exists ::env(CVF_PLAN_TARGET_PS)] ? $::env(CVF_PLAN_TARGET_PS) : 1.0}]
set setup_target_ps [expr {[info exists ::env(CVF_PLAN_SETUP_TARGET_PS)] ? $::env(CVF_PLAN_SETUP_TARGET_PS) : 10.0}]
file mkdir $work

# Sessions run in parallel, one thread each; each item of jobs is
# {mode corner swaps endpoints ?setup_below_ps?}, and each result
# {worst_min worst_max {endpoint {min max}} capture_list {endpoint {slack
# cells}}}, in the same order, where cells are {instance master delay_ps}
# along the endpoint's worst setup path (with setup_below_ps only)
proc run_sessions {jobs} {
  set commands {}
  set logs {}
  set index 0
  foreach job $jobs {
    lassign $job mode corner swaps endpoints setup_below
    set list_file $::work/plan_swaps_$index.txt
    set channel [open $list_file w]
    foreach swap $swaps {
      puts $channel $swap
    }
    close $channel
    set log $::work/plan_${mode}_${corner}_$index.log
    lappend logs $log
    lappend commands "env CVF_PLAN_SESSION='$::signoff/timing/$mode/$corner' CVF_PLAN_SWAPS='$list_file' \
      CVF_PLAN_SETUP_BELOW='$setup_below' CVF_PLAN_ENDPOINTS='[join $endpoints " "]' openroad -no_splash -no_init -threads 1 -exit '$::session_script' > '$log' 2>&1 || echo \$? > '$log.failed' &"
    file delete $log.failed
    incr index
  }
  if {[catch {exec sh -c "[join $commands \n]\nwait"} message]} {
    error "The plan's sessions stopped: $message"
  }
  set results {}
  foreach job $jobs log $logs {
    lassign $job mode corner swaps endpoints
    if {[file exists $log.failed]} {
      error "The $mode $corner session stopped ($log)."
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set worst [dict create]
    set slacks [dict create]
    set capture {}
    set setup [dict create]
    foreach line [split $text \n] {
      if {[regexp {^WORST (min|max) (-?[0-9.]+)$} $line -> side value]} {
        dict set worst $side $value
      } elseif {[regexp {^SLACK (min|max) (\S+) (\S+)$} $line -> side value name]} {
        dict set slacks $name $side $value
      } elseif {[regexp {^CAPTURE (\S+) (\S+)$} $line -> name master]} {
        lappend capture [list $name $master]
      } elseif {[regexp {^SETUP_END (-?[0-9.]+) (\S+)$} $line -> value name]} {
        dict set setup $name [list $value {}]
      } elseif {[regexp {^SETUP_CELL (\S+) (\S+) (\S+) (-?[0-9.]+)$} $line -> name cell master delay]} {
        if {![dict exists $setup $name]} {
          error "The $mode $corner session ($log) lists a cell of $name before its slack."
        }
        dict set setup $name [list [lindex [dict get $setup $name] 0] \
          [concat [lindex [dict get $setup $name] 1] [list [list $cell $master $delay]]]]
      } elseif {[string match SETUP_* $line]} {
        error "Unparsed line in $log: '$line'"
      }
    }
    if {![dict exists $worst min] || ![dict exists $worst max]} {
      error "The $mode $corner session ($log) gave no worst slack."
    }
    foreach name $endpoints {
      if {![dict exists $slacks $name min] || ![dict exists $slacks $name max]} {
        error "The $mode $corner session ($log) gave no slack at $name."
      }
    }
    lappend results [list [dict get $worst min] [dict get $worst max] $slacks $capture $setup]
  }
  return $results
}

# One session; returns {worst_min worst_max {endpoint {min max}} capture_list}
proc run_session {mode corner swaps endpoints} {
  return [lindex [run_sessions [list [list $mode $corner $swaps $endpoints]]] 0]
}

proc faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}SL
  }
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return ${stem}L
  }
  return ""
}

# Setup: the endpoints under the target in each func session, each with
# its worst corner's path
set setup_jobs {}
foreach session [lsort [glob -nocomplain -type d $signoff/timing/func/*]] {
  lappend setup_jobs [list func [file tail $session] {} {} $setup_target_ps]
}
if {![llength $setup_jobs]} {
  error "No func sessions in $signoff/timing."
}
set setup_ends [dict create]
foreach job $setup_jobs result [run_sessions $setup_jobs] {
  lassign $job mode corner
  dict for {endpoint found} [lindex $result 4] {
    lassign $found slack_ps path_cells
    if {[dict exists $setup_ends $endpoint] && [lindex [dict get $setup_ends $endpoint] 2] <= $slack_ps} continue
    # The path's cells with a faster threshold left, slowest first
    set cells {}
    foreach cell $path_cells {
      if {[faster [lindex $cell 1]] ne ""} {
        lappend cells $cell
      }
    }
    dict set setup_ends $endpoint [list $mode $corner $slack_ps [lsort -real -decreasing -index 2 $cells]]
  }
}
set swaps {}
set setup_steps {}
set setup_misses {}
foreach endpoint [dict keys $setup_ends] {
  lassign [dict get $setup_ends $endpoint] mode corner slack_ps cells
  lappend setup_misses [list $mode $corner $endpoint $slack_ps]
  puts [format "Plan: %s %s %s sets up %.1f ps in its session" $mode $corner $endpoint $slack_ps]
  set now $slack_ps
  if {[llength $swaps]} {
    # An earlier endpoint's swaps may have moved it
    set now [dict get [lindex [run_session $mode $corner $swaps [list $endpoint]] 2] $endpoint max]
    puts "Plan: the session reads $now ps there with the swaps so far"
  }
  foreach cell $cells {
    lassign $cell name master delay
    # An earlier endpoint's step may have made it faster already
    foreach swap $swaps {
      if {[lindex $swap 0] eq $name} {
        set master [lindex $swap 1]
      }
    }
    while {$now < $setup_target_ps} {
      set next [faster $master]
      if {$next eq ""} break
      set trial [concat [lsearch -all -inline -not -index 0 $swaps $name] [list [list $name $next]]]
      set after [dict get [lindex [run_session $mode $corner $trial [list $endpoint]] 2] $endpoint max]
      puts "Plan: $name ([format %.1f $delay] ps) from $master to $next: $now to $after ps"
      if {$after <= $now + 0.2} break
      set swaps $trial
      lappend setup_steps [list $name $master]
      set now $after
      set master $next
    }
    if {$now >= $setup_target_ps} break
  }
  puts "Plan: $endpoint sets up $now ps in the session after the swaps"
}

# A faster cell also shortens the hold paths through it: every mode and
# corner is timed with the setup swaps, and the last are dropped until no
# worst slack falls under zero where it was not under zero before
set sessions {}
foreach session [lsort [glob -type d $signoff/timing/*/*]] {
  lappend sessions [list [file tail [file dirname $session]] [file tail $session]]
}
proc lowered {swaps} {
  if {![info exists ::base_results]} {
    set jobs {}
    foreach session $::sessions {
      lappend jobs [list {*}$session {} {}]
    }
    set ::base_results [run_sessions $jobs]
  }
  set jobs {}
  foreach session $::sessions {
    lappend jobs [list {*}$session $swaps {}]
  }
  set problems {}
  foreach session $::sessions base [lrange $::base_results 0 end] result [run_sessions $jobs] {
    lassign $base base_min base_max
    lassign $result new_min new_max
    puts "Plan: [join $session { }] worst hold $base_min to $new_min ps, setup $base_max to $new_max ps"
    if {($new_min < 0 && $new_min < $base_min) || ($new_max < 0 && $new_max < $base_max)} {
      lappend problems [join $session " "]
    }
  }
  return $problems
}
# Each step is {instance master before it}; a cell swapped twice goes
# back one step
while {[llength $setup_steps] && [llength [set problems [lowered $swaps]]]} {
  lassign [lindex $setup_steps end] name before
  set setup_steps [lrange $setup_steps 0 end-1]
  puts "Plan: the setup swaps lower a worst slack under zero in [join $problems {, }]; $name goes back to $before"
  set swaps [lsearch -all -inline -not -index 0 $swaps $name]
  if {[lsearch -index 0 $setup_steps $name] >= 0} {
    lappend swaps [list $name $before]
  }
}
set setup_left {}
if {[llength $setup_misses]} {
  set jobs {}
  foreach miss $setup_misses {
    lassign $miss mode corner endpoint
    lappend jobs [list $mode $corner $swaps [list $endpoint]]
  }
  foreach miss $setup_misses result [run_sessions $jobs] {
    lassign $miss mode corner endpoint slack_ps
    set after [dict get [lindex $result 2] $endpoint max]
    puts [format "Plan: %s %s %s sets up %.1f ps in its session, %s ps with the swaps" $mode $corner $endpoint $slack_ps $after]
    if {$after < 0} {
      lappend setup_left "$endpoint ($after ps)"
    }
  }
}

# The hold misses, from the hold reports of every mode
source [file join [file dirname [info script]] .. common hold_reports.tcl]
set misses {}
foreach item [other_mode_hold_paths $signoff {}] {
  lassign $item mode corner slack_ps endpoint data_pins masters
  if {$slack_ps >= 0} continue
  # An output's hold is the ECO's, by the cells from the port back
  if {[string first / $endpoint] < 0} {
    puts "Plan: $mode $corner output $endpoint holds [format %.1f $slack_ps] ps, for the ECO"
    continue
  }
  set slower_left 0
  foreach master [lrange $masters 0 end-1] {
    if {[regexp {_ASAP7_75t_(SL|L)$} $master] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      set slower_left 1
    }
  }
  if {$slower_left} {
    puts "Plan: $mode $corner $endpoint holds [format %.1f $slack_ps] ps; its path has slower thresholds left, for the ECO"
    continue
  }
  lappend misses [list $mode $corner $endpoint $slack_ps]
}

foreach miss $misses {
  lassign $miss mode corner endpoint slack_ps
  puts [format "Plan: %s %s %s holds %.1f ps with no slower cell on its path" $mode $corner $endpoint $slack_ps]
  lassign [run_session $mode $corner $swaps [list $endpoint]] worst_min worst_max slacks capture
  set now [dict get $slacks $endpoint min]
  puts "Plan: the session reads $now ps there"
  foreach item $capture {
    lassign $item name master
    while {$now < $target_ps} {
      set next [faster $master]
      if {$next eq ""} break
      set trial [concat $swaps [list [list $name $next]]]
      lassign [run_session $mode $corner $trial [list $endpoint]] trial_min trial_max trial_slacks
      set after [dict get $trial_slacks $endpoint min]
      puts "Plan: $name from $master to $next: $now to $after ps"
      if {$after <= $now} break
      set swaps $trial
      set now $after
      set master $next
    }
    if {$now >= $target_ps} break
  }
  if {$now < $target_ps} {
    puts "Plan: $endpoint still holds $now ps after the capture side's swaps"
  }
}

# Every mode and corner with the whole list
set problems {}
if {[llength $swaps]} {
  set problems [lowered $swaps]
}
set channel [open $out w]
puts $channel "# Threshold swaps for setup misses, and capture-side swaps for hold misses with no slower data cell"
puts $channel "# Written by flow/top/eco_capture_plan.tcl from [file normalize $signoff]"
foreach miss $setup_misses {
  puts $channel "# setup miss: $miss"
}
foreach miss $misses {
  puts $channel "# miss: $miss"
}
foreach swap $swaps {
  puts $channel $swap
}
close $channel
if {[llength $problems]} {
  error "The planned swaps lower a worst slack under zero in: [join $problems {, }]"
}
if {[llength $setup_left]} {
  error "The setup swaps leave endpoints under zero: [join $setup_left {, }]"
}
puts "Plan: [llength $swaps] swaps written to $out"
