# Capture-side swaps for hold misses that the routed ECO's session cannot time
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
# Writes CVF_PLAN_OUT: one line a swap, "instance master", with comments
# that give the miss and the slacks. With no such miss the list is empty.
set signoff $::env(CVF_PLAN_SIGNOFF)
set out $::env(CVF_PLAN_OUT)
set work [file dirname $out]
set session_script [file join [file dirname [info script]] eco_mode_session.tcl]
set target_ps [expr {[info exists ::env(CVF_PLAN_TARGET_PS)] ? $::env(CVF_PLAN_TARGET_PS) : 1.0}]
file mkdir $work

# One session; returns {worst_min worst_max {endpoint {min max}} capture_list}
proc run_session {mode corner swaps endpoints} {
  set list_file $::work/plan_swaps.txt
  set channel [open $list_file w]
  foreach swap $swaps {
    puts $channel $swap
  }
  close $channel
  set log $::work/plan_${mode}_${corner}.log
  set env_vars [list CVF_PLAN_SESSION=$::signoff/timing/$mode/$corner CVF_PLAN_SWAPS=$list_file \
                  CVF_PLAN_ENDPOINTS=[join $endpoints " "]]
  if {[catch {exec env {*}$env_vars openroad -no_splash -no_init -threads 1 -exit $::session_script >& $log} message]} {
    error "The $mode $corner session stopped ($log): $message"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set worst [dict create]
  set slacks [dict create]
  set capture {}
  foreach line [split $text \n] {
    if {[regexp {^WORST (min|max) (-?[0-9.]+)$} $line -> side value]} {
      dict set worst $side $value
    } elseif {[regexp {^SLACK (min|max) (\S+) (\S+)$} $line -> side value name]} {
      dict set slacks $name $side $value
    } elseif {[regexp {^CAPTURE (\S+) (\S+)$} $line -> name master]} {
      lappend capture [list $name $master]
    }
  }
  if {![dict exists $worst min] || ![dict exists $worst max]} {
    error "The $mode $corner session ($log) gave no worst slack."
  }
  foreach name $endpoints {
    if {![dict exists $slacks $name min]} {
      error "The $mode $corner session ($log) gave no slack at $name."
    }
  }
  return [list [dict get $worst min] [dict get $worst max] $slacks $capture]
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

# The misses, from the hold reports of every mode
source [file join [file dirname [info script]] .. common hold_reports.tcl]
set misses {}
foreach item [other_mode_hold_paths $signoff {}] {
  lassign $item mode corner slack_ps endpoint data_pins masters
  if {$slack_ps >= 0} continue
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

set swaps {}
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

# Every mode and corner with the list
set problems {}
if {[llength $swaps]} {
  foreach session [lsort [glob -type d $signoff/timing/*/*]] {
    set corner [file tail $session]
    set mode [file tail [file dirname $session]]
    lassign [run_session $mode $corner {} {}] base_min base_max
    lassign [run_session $mode $corner $swaps {}] new_min new_max
    puts "Plan: $mode $corner worst hold $base_min to $new_min ps, setup $base_max to $new_max ps"
    if {($new_min < 0 && $new_min < $base_min) || ($new_max < 0 && $new_max < $base_max)} {
      lappend problems "$mode $corner"
    }
  }
}
set channel [open $out w]
puts $channel "# Capture-side threshold swaps for hold misses with no slower data cell"
puts $channel "# Written by flow/top/eco_capture_plan.tcl from [file normalize $signoff]"
foreach miss $misses {
  puts $channel "# miss: $miss"
}
foreach swap $swaps {
  puts $channel $swap
}
close $channel
if {[llength $problems]} {
  error "The capture-side swaps lower a worst slack under zero in: [join $problems {, }]"
}
puts "Plan: [llength $swaps] swaps written to $out"
