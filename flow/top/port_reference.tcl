# Port group references of the top

# Sourced by cvf_top.sdc after the sign-off SDC helper. A group's port
# registers capture its inputs and launch its outputs, in the top and inside
# the slices, as the forwarded clocks' lead check counts them. Read flat, a
# slice's registers are seen as they stand. Where the slices are macros,
# each slice pin on the group's paths stands for one register, clocked at
# the slice's clk pin plus the mean insertion delay inside the slice that
# its views give at each corner (CVF_SLICE_VIEWS). SRAMs, clock gates and
# dividers are left out.

namespace eval ::port_reference {
  variable groups {
    west {inputs {cur_* hist_*} outputs {cur_ready hist_ready}}
    east {inputs {} outputs {fused_*}}
  }
  variable insertion [dict create]
  variable found [dict create]
  variable chosen
  array set chosen {}
}

# Name the role of a corner: sign-off names it, the flow's scenes are roles
proc ::port_reference::role_of {corner} {
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    return $::env(SIGNOFF_ROLE)
  }
  if {$corner in {slow typical fast}} {
    return $corner
  }
  error "port_reference: corner $corner has no role (slow, typical or fast)"
}

# Read the slices' mean insertion delay at a corner, in seconds
proc ::port_reference::insertion {corner} {
  variable insertion
  set role [role_of $corner]
  if {![dict exists $insertion $role]} {
    if {![info exists ::env(CVF_SLICE_VIEWS)]} {
      error "port_reference: the slices are macros here, and CVF_SLICE_VIEWS names no folder of slice views"
    }
    set file [file join $::env(CVF_SLICE_VIEWS) cvf_slice_$role.latency]
    if {![file exists $file]} {
      error "port_reference: no slice latency file $file"
    }
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {![regexp {^clk_fuse \S+ ([0-9.]+)$} $text -> value]} {
      error "port_reference: unreadable slice latency file $file: '$text'"
    }
    dict set insertion $role [expr {$value * 1e-12}]
  }
  return [dict get $insertion $role]
}

# List the port registers of a group as {key {kind pin}}
# A register is keyed by its instance. A slice pin is keyed by the pin for
# inputs and by the slice and port for outputs, since a slice output is
# found through the slice's clk pin. The list is kept for the session,
# since repair moves no port register.
proc ::port_reference::registers {inputs outputs} {
  variable found
  if {[dict exists $found [list $inputs $outputs]]} {
    return [dict get $found [list $inputs $outputs]]
  }
  sta::worst_slack_cmd max
  set clock_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pins [sta::get_full_name [$pin instance]] $pin
  }
  set registers [dict create]
  set ends {}
  if {[llength $inputs]} {
    set ports [get_ports -quiet -filter "direction == input" $inputs]
    if {[llength $ports]} {
      foreach pin [get_fanout -from $ports -flat -endpoints_only -trace_arcs enabled] {
        lappend ends [list $pin [sta::get_full_name $pin]]
      }
    }
  }
  if {[llength $outputs]} {
    foreach port [get_ports -quiet -filter "direction == output" $outputs] {
      set name [sta::get_full_name $port]
      foreach pin [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled] {
        lappend ends [list $pin "[sta::get_full_name [$pin instance]]|$name"]
      }
    }
  }
  foreach item $ends {
    lassign $item pin slice_key
    if {[$pin is_top_level_port]} continue
    set instance [$pin instance]
    set cell [[$instance cell] name]
    set name [sta::get_full_name $instance]
    if {$cell eq "cvf_slice"} {
      dict set registers $slice_key [list slice [sta::find_pin $name/clk]]
    } elseif {$cell ne "fakeram_256x64" && [dict exists $clock_pins $name]} {
      dict set registers $name [list register [dict get $clock_pins $name]]
    }
  }
  dict set found [list $inputs $outputs] $registers
  return $registers
}

# Mean arrival of the clock's rising edge at a group's port registers
# Returns {corner seconds}, each arrival midway between early and late.
proc ::port_reference::means {clock inputs outputs} {
  sta::worst_slack_cmd max
  set sums [dict create]
  set counts [dict create]
  dict for {key item} [registers $inputs $outputs] {
    lassign $item kind pin
    set vertex [lindex [$pin vertices] 0]
    if {$kind eq "register"} {
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} continue
      if {$edge ne "rise"} {
        error "port_reference: port register [sta::get_full_name [$pin instance]] is active on the falling edge"
      }
    }
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $clock]} {
      error "port_reference: no rising $clock edge at [sta::get_full_name $pin]"
    }
    dict for {corner time} [dict get $found $clock] {
      if {$kind eq "slice"} {
        set time [expr {$time + [insertion $corner]}]
      }
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      dict incr counts $corner
    }
  }
  if {![dict size $counts]} {
    error "port_reference: no port register found for the ports $inputs $outputs"
  }
  return [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
}

# Name the group of a port, or nothing
proc ::port_reference::group_of {port} {
  variable groups
  variable members
  if {![info exists members]} {
    set members [dict create]
    dict for {group sides} $groups {
      foreach {direction key} {input inputs output outputs} {
        if {![llength [dict get $sides $key]]} continue
        foreach item [get_ports -quiet -filter "direction == $direction" [dict get $sides $key]] {
          dict set members [sta::get_full_name $item] $group
        }
      }
    }
  }
  return [expr {[dict exists $members $port] ? [dict get $members $port] : ""}]
}

# Mean arrival at a named group's port registers, {corner seconds}
proc ::port_reference::group_means {clock group} {
  variable groups
  return [means $clock [dict get $groups $group inputs] [dict get $groups $group outputs]]
}

# The words '-clock CLOCK -reference_pin PIN' for a port group
# PIN is the register, of those that the sign-off helper ranks, nearest
# the group's mean at every corner; '-clock CLOCK' before the tree.
proc at_port_group {clock group} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set targets [::port_reference::group_means $name $group]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $targets $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "at_port_registers: $name reaches no register on its rising edge"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::port_reference::chosen($group) $pin
  return [list -clock $name -reference_pin $pin]
}
