# Slice port budgets of the lanes, read in a top session
#
# Sourced by the clock tree stage's balance (slice_balance.tcl) and the
# routed ECO's clock trim (eco_clock_trim.tcl), in a session with the slow
# and fast scenes loaded, after the constraints were read with the tree
# built. Defines the slices ($slices), the lane pins of each with their
# budgets, and budget_margins, which gives a slice's worst lane margin at
# SS and at FF in ps.
#
# The budgets are read as flat timing reads them (doc *Slice port
# budgets*). With M a slice's mean register arrival (its clk pin's arrival,
# midway between early and late, plus the mean insertion delay inside the
# slice that its views give at that corner), T the period and the slice
# constraints' uncertainties U:
#
#   input,  SS: M + B_in_max - (latest arrival at the pin)
#   input,  FF: (earliest arrival at the pin) - M - B_in_min
#   output, SS: (required time at the pin) - (M + T - B_out_max - U_setup)
#   output, FF: (M + U_hold - B_out_min) - (required time at the pin)
#
# Flat timing reads these at the leaf pins inside the slice, which puts the
# wire inside the slice's edge on the slice's side; here they are read at
# the slice's pin. Only the lanes (cur_data, hist_data and fused_data) are
# read: they run from a port buffer over a short wire, which only the
# clocks and hold buffers move. The broadcasts and the reset run through
# the top's logic; routed, they kept 42 to 272 ps of margin (flat run on
# rebuild 5).
set ::budget_period [expr {[[sta::find_clock clk_fuse] period] * 1e12}]
set ::latency [dict create]
foreach {corner scene} {slow slow fast fast} {
  set file [file join $::env(CVF_SLICE_VIEWS) cvf_slice_$corner.latency]
  if {![file exists $file]} {
    utl::error FLW 968 "No slice latency file $file."
  }
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {![regexp {^clk_fuse \S+ ([0-9.]+)$} $text -> value]} {
    utl::error FLW 968 "Unreadable slice latency file $file: '$text'."
  }
  dict set ::latency $scene $value
}
set ::uncertainty [dict create]
set channel [open $::env(CVF_SLICE_SDC)]
foreach text [split [read $channel] \n] {
  if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks clk_fuse\]} $text -> kind value]} {
    dict set ::uncertainty $kind $value
  }
}
close $channel
if {![dict exists $::uncertainty setup] || ![dict exists $::uncertainty hold]} {
  utl::error FLW 968 "No clk_fuse uncertainties in $::env(CVF_SLICE_SDC)."
}

# The func budgets of the slice's sign-off configuration, in ps
# The [[timing.port]] tables whose modes include func; the first entry that
# matches a port counts, as in sign-off.
source [file join [file dirname [info script]] .. .. scripts slice_config.tcl]
lassign [::slice_config::tables $::env(CVF_SLICE_CONFIG) timing.port] tables problems
if {[llength $problems]} {
  utl::error FLW 968 [join $problems "; "]
}
set ::budgets {}
foreach item $tables {
  set entry [lindex $item 1]
  if {[dict exists $entry name] && [dict exists $entry modes] && "func" in [dict get $entry modes]} {
    lappend ::budgets $entry
  }
}
if {![llength $::budgets]} {
  utl::error FLW 968 "No func port budgets in $::env(CVF_SLICE_CONFIG)."
}
proc budget_of {name direction} {
  foreach entry $::budgets {
    if {[string match [dict get $entry name] $name] && [dict exists $entry ${direction}_ns]} {
      return [lmap value [dict get $entry ${direction}_ns] {expr {$value * 1e3}}]
    }
  }
  return {}
}

set slices [lsort [lmap cell [get_cells -filter "ref_name == cvf_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  utl::error FLW 961 "Found [llength $slices] slices, expected 8."
}

# The lane pins of each slice, with their direction and budget
set ::budget_pins [dict create]
foreach slice $slices {
  set budgeted {}
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin lib_pin_name]
    set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
    set budget [budget_of $name $direction]
    if {[llength $budget] == 2 && [regexp {^(cur_data|hist_data|fused_data)} $name]} {
      lappend budgeted [list $pin $direction {*}$budget]
    }
  }
  dict set ::budget_pins $slice $budgeted
}

# The worst data arrival or required time of clk_fuse at a pin, at a scene, in ps
source [file join [file dirname [info script]] .. .. scripts path_times.tcl]
proc data_time {pin side scene kind} {
  set best [lindex [::path_times::worst $pin $side $kind clk_fuse $scene] 0]
  return [expr {$best eq "" ? "" : $best * 1e12}]
}

# The delay buffers ahead of a slice's clk pin, nearest the pin first
proc delay_chain {slice} {
  set chain {}
  set iterm [[sta::sta_to_db_inst [get_cells $slice]] findITerm clk]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ${slice}_clock_delay_* [$driver getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# The mean register arrival of a slice at a scene, in ps
proc slice_mean {slice scene} {
  set pin [sta::find_pin $slice/clk]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk_fuse $scene]} {
    utl::error FLW 969 "No $scene arrival of clk_fuse at $slice/clk."
  }
  return [expr {[dict get $found clk_fuse $scene] * 1e12 + [dict get $::latency $scene]}]
}

# The port references that sign-off and flat timing take at each corner
# The flow reads both corners in one session, and the constraints' helper
# then refers each port group's delays to the one register nearest the
# group's mean at both corners at once. Sign-off and flat timing read one
# corner a session and take the register nearest that corner's mean. The
# offset of each group and corner (the group's mean less the flow's
# register, midway between early and late) moves the arrivals at the lane
# inputs, which come from the west ports, and the required times at the
# lane outputs, which go to the east ports. It is read afresh each time,
# since the slices' clocks move the groups' means.
proc reference_offsets {} {
  set offsets [dict create]
  foreach group {west east} {
    if {![info exists ::port_reference::chosen($group)]} {
      utl::error FLW 970 "No $group port reference in the constraints."
    }
    set flow_pin $::port_reference::chosen($group)
    set targets [::port_reference::group_means clk_fuse $group]
    set found [::clock_arrival::at_vertex [lindex [$flow_pin vertices] 0] rise 1]
    foreach scene {slow fast} {
      if {![dict exists $targets $scene] || ![dict exists $found clk_fuse $scene]} {
        utl::error FLW 970 "No $scene arrival of clk_fuse at the $group port reference or its registers."
      }
      dict set offsets $group $scene [expr {([dict get $targets $scene] - [dict get $found clk_fuse $scene]) * 1e12}]
    }
  }
  return $offsets
}
proc report_reference_offsets {offsets} {
  dict for {group scenes} $offsets {
    set flow_pin $::port_reference::chosen($group)
    dict for {scene offset} $scenes {
      puts [format "Port reference of the %s ports at %s: the constraints take %s, %+.1f ps from the group's mean" \
        $group $scene [sta::get_full_name $flow_pin] $offset]
    }
  }
}
report_reference_offsets [reference_offsets]

# Each budgeted lane pin's margin of a slice at SS and at FF, in ps
# A dict from the pin's name to {SS FF}; a side without a timed path is "".
# Without requireds, only input pins are read right: an output's margin
# takes the required times, which find_requireds brings up to date.
proc pin_margins {slice {requireds 1}} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  if {$requireds} {
    sta::find_requireds
  }
  set mean_slow [slice_mean $slice slow]
  set mean_fast [slice_mean $slice fast]
  set offsets [reference_offsets]
  set margins [dict create]
  foreach item [dict get $::budget_pins $slice] {
    lassign $item pin direction low high
    if {$direction eq "input"} {
      set late [data_time $pin max slow arrival]
      set early [data_time $pin min fast arrival]
      if {$late ne ""} {
        set late [expr {$late + [dict get $offsets west slow]}]
      }
      if {$early ne ""} {
        set early [expr {$early + [dict get $offsets west fast]}]
      }
      set slow_margin [expr {$late eq "" ? "" : $mean_slow + $high - $late}]
      set fast_margin [expr {$early eq "" ? "" : $early - $mean_fast - $low}]
    } else {
      set late [data_time $pin max slow required]
      set early [data_time $pin min fast required]
      if {$late ne ""} {
        set late [expr {$late + [dict get $offsets east slow]}]
      }
      if {$early ne ""} {
        set early [expr {$early + [dict get $offsets east fast]}]
      }
      set slow_margin [expr {$late eq "" ? "" : $late - ($mean_slow + $::budget_period - $high - [dict get $::uncertainty setup])}]
      set fast_margin [expr {$early eq "" ? "" : ($mean_fast + [dict get $::uncertainty hold] - $low) - $early}]
    }
    dict set margins [get_full_name $pin] [list $slow_margin $fast_margin]
  }
  return $margins
}

# The worst budget margin of a slice at SS and at FF, in ps
proc budget_margins {slice} {
  set slow 1e9
  set fast 1e9
  set ::worst_pins [dict create slow "" fast ""]
  dict for {name sides} [pin_margins $slice] {
    lassign $sides slow_margin fast_margin
    if {$slow_margin ne "" && $slow_margin < $slow} {
      set slow $slow_margin
      dict set ::worst_pins slow $name
    }
    if {$fast_margin ne "" && $fast_margin < $fast} {
      set fast $fast_margin
      dict set ::worst_pins fast $name
    }
  }
  if {$slow > 1e8 || $fast > 1e8} {
    utl::error FLW 966 "No timed path through the budgeted pins of $slice."
  }
  return [list $slow $fast]
}

