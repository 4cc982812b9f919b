# Trim each slice's clock in the top's routed ECO

# Sourced by eco_repair.tcl on the extracted top, before any repair. A lane
# runs from a port through its port buffer to a slice pin, so nothing but
# the clocks moves its slack: on top rebuild 3 the history lanes of slice 0
# missed setup by up to 2.7 ps at SS in sign-off, through a port buffer and
# nothing else. The delay buffers ahead of a slice's clk pin come in three
# thresholds with one layout, so a swap moves the slice by a few ps without
# a new wire. For each slice whose lanes keep under 5 ps of setup at the
# slow corner, the buffers are swapped one at a time to the next slower
# threshold (SL, then L, then R) while its lanes keep 15 ps of hold at the
# fast corner; for a slice whose lanes keep under 5 ps of hold, to the next
# faster one while they keep 15 ps of setup.

set trim_margin_ps 5.0
set trim_room_ps 15.0
set thresholds {SL L R}

proc lane_slacks {slice} {
  set pins {}
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin lib_pin_name]
    if {[string match cur_data* $name] || [string match hist_data* $name] || [string match fused_data* $name]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 972 "No lane pins on $slice."
  }
  set slacks {}
  foreach {side scene} {max slow min fast} {
    set worst 1e9
    foreach path [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend slacks $worst
  }
  return $slacks
}

proc clock_delays {slice} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${slice}_clock_delay_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
}

# Swap one buffer of a slice one threshold in a direction
# Returns the buffer and its cell before the swap, or nothing when none can.
proc swap_one {slice step} {
  foreach inst [clock_delays $slice] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} continue
    set index [expr {[lsearch -exact $::thresholds $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::thresholds]} continue
    set target ${stem}[lindex $::thresholds $index]
    replace_cell [get_cells [$inst getName]] $target
    puts "Clock trim: [$inst getName] from $master to $target"
    return [list [$inst getName] $master]
  }
  return {}
}

foreach cell [lsort [lmap cell [get_cells -filter "ref_name == cvf_slice" *] {get_full_name $cell}]] {
  lassign [lane_slacks $cell] setup hold
  puts [format "Slice %s lanes: setup %.1f ps at slow, hold %.1f ps at fast" $cell $setup $hold]
  if {$setup < $trim_margin_ps && $hold > $trim_room_ps} {
    set step 1
  } elseif {$hold < $trim_margin_ps && $setup > $trim_room_ps} {
    set step -1
  } else {
    continue
  }
  while {[llength [set swapped [swap_one $cell $step]]]} {
    lassign [lane_slacks $cell] next_setup next_hold
    puts [format "Slice %s lanes after the swap: setup %.1f ps, hold %.1f ps" $cell $next_setup $next_hold]
    if {min($next_setup, $next_hold) < min($setup, $hold) - 0.1} {
      lassign $swapped name master
      replace_cell [get_cells $name] $master
      puts "Clock trim: $name back to $master"
      break
    }
    set setup $next_setup
    set hold $next_hold
    if {($step > 0 && ($setup >= $trim_margin_ps || $hold <= $trim_room_ps))
        || ($step < 0 && ($hold >= $trim_margin_ps || $setup <= $trim_room_ps))} break
  }
}

# Keep the port registers within the port skew limit
# Sign-off takes the registers that launch an output or capture an input
# of a clock and holds each within the specification's port skew of their
# mean arrival (47.05 ps for clk_fuse). On top rebuild 3 the fused outputs'
# registers, on the east gate's branch, came 51.2 ps ahead of the mean at
# SS. While a port register lies more than 39 ps (the limit less 8 ps) from
# the mean at the slow corner, the leaf buffer that clocks the farthest one
# goes one threshold slower (for an early register) or faster (for a late
# one); once the leaf has no threshold left, its driver does, through a
# clock gate to the buffer ahead of it, up to 8 swaps.
set skew_limit_ps 39.0
proc fusion_clock {clock} {
  return [expr {$clock ne "" && $clock ne "NULL" && [get_full_name $clock] eq "clk_fuse"}]
}
proc port_registers {} {
  set registers [dict create]
  foreach port [get_ports -filter "direction == output"] {
    foreach path [find_timing_paths -to $port -path_delay max -scenes slow] {
      if {![fusion_clock [get_property $path endpoint_clock]]} continue
      set cell [get_cells -of_objects [get_property $path startpoint]]
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        set clock_pin [get_pins [get_full_name $cell]/CLK]
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    foreach path [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
      if {![fusion_clock [get_property $path startpoint_clock]]} continue
      set pin [get_property $path endpoint]
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $registers
}
proc slow_arrival_ps {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk_fuse slow]} {
    return ""
  }
  return [expr {[dict get $found clk_fuse slow] * 1e12}]
}
proc clock_driver {pin} {
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
source /opt/signoff/sdc.tcl
set registers [port_registers]
set arrivals [dict create]
dict for {name pin} $registers {
  set arrival [slow_arrival_ps $pin]
  if {$arrival ne ""} {
    dict set arrivals $name $arrival
  }
}
puts "Port registers of clk_fuse: [dict size $arrivals]"
for {set swap 0} {$swap < 8 && [dict size $arrivals]} {incr swap} {
  sta::worst_slack_cmd max
  set sum 0.0
  dict for {name arrival} $arrivals {
    set sum [expr {$sum + [slow_arrival_ps [dict get $registers $name]]}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set far ""
  set far_off 0.0
  dict for {name arrival} $arrivals {
    set off [expr {[slow_arrival_ps [dict get $registers $name]] - $mean}]
    if {abs($off) > abs($far_off)} {
      set far $name
      set far_off $off
    }
  }
  puts [format "Port skew at slow: %s at %+.1f ps from the mean of %.1f ps" $far $far_off $mean]
  if {abs($far_off) <= $skew_limit_ps} break
  set step [expr {$far_off < 0 ? 1 : -1}]
  set buffer [clock_driver [dict get $registers $far]]
  set swapped 0
  while {$buffer ne "" && !$swapped} {
    set master [[$buffer getMaster] getName]
    if {[string match ICG* $master]} {
      set buffer [clock_driver [get_pins "[$buffer getName]/CLK"]]
      continue
    }
    if {![string match BUF* $master] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} break
    set index [expr {[lsearch -exact $thresholds $flavour] + $step}]
    if {$index >= 0 && $index < [llength $thresholds]} {
      set target ${stem}[lindex $thresholds $index]
      replace_cell [get_cells [$buffer getName]] $target
      puts "Clock trim: [$buffer getName] from $master to $target"
      set swapped 1
    } else {
      set buffer [clock_driver [get_pins "[$buffer getName]/A"]]
    }
  }
  if {!$swapped} {
    puts "Port skew: no clock buffer of $far left to swap"
    break
  }
}
