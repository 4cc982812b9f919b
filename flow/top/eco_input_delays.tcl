# Input port delays of the top's routed ECO as sign-off counts them

# Sourced by eco_clock_trim.tcl, after the clock trim. The session reads
# the database's written SDC with the slow and fast corners loaded, and
# there a port group's delays count from the one register that the
# constraints' helper chose for both corners (port_reference.tcl).
# Sign-off reads one corner a session, and there the helper takes the
# register nearest that corner's mean arrival at the group's port
# registers. On the release build of 90115aa the flow's register of the
# west group arrived 35.9 ps before the group's mean at slow and 24.1 ps at
# fast: this session read the setup of cur_valid to u_refill_seq/cur_ready
# at +18.5 ps where sign-off read -22.7 ps, and a hold 24 ps short that
# sign-off did not see, and the first swap round slowed cells of that
# path for it.
#
# For each group with input ports and each corner, the register that
# sign-off would take is found as the helper finds it, one corner at a
# time, and each of the group's input delays is set again from the flow's
# register with the difference of the two arrivals added: the slow one to
# the -max delay, which this session checks for setup at slow, and the fast
# one to the -min delay, checked for hold at fast. The max delay at fast
# and the min delay at slow then carry the other corner's difference.
# Outputs keep their delays: the ECO judges their hold against sign-off's
# FF constraints (eco_repair.tcl).

proc signoff_reference_arrival {clock group scene} {
  lassign [::clock_arrival::measure $clock] name pins means
  set target [dict get [::port_reference::group_means $name $group] $scene]
  set best ""
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $scene]} continue
    set off [expr {abs([dict get $rising $name $scene] - $target)}]
    if {$best eq "" || $off < [lindex $best 0]
        || ($off == [lindex $best 0] && [sta::get_full_name $pin] < [lindex $best 1])} {
      set best [list $off [sta::get_full_name $pin] [dict get $rising $name $scene]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 969 "No register of $clock has a $scene arrival for the $group ports' reference."
  }
  return [lrange $best 1 2]
}

set input_delay_lines 0
set group_offsets [dict create]
set channel [open $::env(CVF_ECO_BASE)/6_final.sdc]
set sdc_text [read $channel]
close $channel
foreach line [split $sdc_text \n] {
  if {![string match "set_input_delay *" $line]} continue
  if {![regexp {^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> value clock side pin_name port]} {
    if {[regexp {get_ports \{([^\}]+)\}} $line -> port] && [::port_reference::group_of $port] ne ""} {
      utl::error FLW 969 "Unparsed input delay of a port group's port: '$line'"
    }
    continue
  }
  set group [::port_reference::group_of $port]
  if {$group eq ""} continue
  if {![dict exists $group_offsets $group]} {
    set flow_pin [sta::find_pin $pin_name]
    if {$flow_pin eq "NULL" || $flow_pin eq ""} {
      utl::error FLW 969 "No reference pin $pin_name for the $group ports."
    }
    set flow_arrivals [::clock_arrival::at_vertex [lindex [$flow_pin vertices] 0] rise 1]
    foreach scene {slow fast} {
      if {![dict exists $flow_arrivals $clock $scene]} {
        utl::error FLW 969 "No $scene arrival of $clock at $pin_name."
      }
      lassign [signoff_reference_arrival $clock $group $scene] signoff_pin arrival
      set offset [expr {($arrival - [dict get $flow_arrivals $clock $scene]) * 1e12}]
      dict set group_offsets $group $scene $offset
      puts [format "Input delays of the %s ports at %s: sign-off's register %s, %+.1f ps from the flow's %s" \
        $group $scene $signoff_pin $offset $pin_name]
    }
  }
  set scene [expr {$side eq "max" ? "slow" : "fast"}]
  set delay [expr {$value + [dict get $group_offsets $group $scene]}]
  set_input_delay $delay -clock [get_clocks $clock] -$side -reference_pin [get_pins $pin_name] [get_ports $port]
  incr input_delay_lines
}
if {[dict size $group_offsets] && !$input_delay_lines} {
  utl::error FLW 969 "No input delay of a port group set again."
}
foreach group [dict keys $::port_reference::groups] {
  if {[llength [dict get $::port_reference::groups $group inputs]] && ![dict exists $group_offsets $group]} {
    utl::error FLW 969 "No input delay of the $group ports in $::env(CVF_ECO_BASE)/6_final.sdc."
  }
}
puts "Input delays set again as sign-off counts them: $input_delay_lines"
puts [format "Worst slack with them: setup %.1f ps at slow, hold %.1f ps at fast" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The slices' lane margins (slice_budgets.tcl) add to each arrival the
# offset from the flow's register to its group's mean. The input delays now
# carry the part of it up to sign-off's register, so from here on the
# margins add only the rest: on the release build of 90115aa a round that
# added the whole offset as well counted up to 36 ps twice on the west
# lanes and made 568 lane swaps for it.
rename reference_offsets reference_offsets_flow
proc reference_offsets {} {
  set offsets [reference_offsets_flow]
  dict for {group scenes} $::group_offsets {
    dict for {scene applied} $scenes {
      dict set offsets $group $scene [expr {[dict get $offsets $group $scene] - $applied}]
    }
  }
  return $offsets
}
dict for {group scenes} [reference_offsets] {
  dict for {scene offset} $scenes {
    puts [format "Lane margins of the %s ports at %s now add %+.1f ps" $group $scene $offset]
  }
}
