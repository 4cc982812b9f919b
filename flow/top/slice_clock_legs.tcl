# Repeat the top's clock legs to the slices
#
# Sourced by post_cts.tcl ahead of slice_balance.tcl. The tree builder
# reaches the far slices (0, 1, 6 and 7) over long single legs on M7 across
# the slices between: on rebuild 3, from the repeater wire2314 in the channel
# below slice 4 to the clk pin of slice 7, 150 um and 37.8 ps at SS, shared
# with slice 6's branch. Wire delay is the same at SS and FF while cell
# delay falls by about 1.75, so these slices stood up to 39 ps later
# against the top's registers at FF than at SS, and no number of delay
# buffers at their pins met setup at SS and hold at FF on their lanes
# (*Lane room in the slice and the top's clock paths to the slices*).
#
# For each slice this stage walks the clock path back from its clk pin to
# the clock mux. On every net of that path whose driver stands more than
# CVF_LEG_SPLIT_UM from the path's next pin, it puts a repeater in each
# channel between two slices that the leg crosses, at the x of that pin, so
# that each far slice gets its own branch and no unrepeated leg spans more
# than one slice. Cells on a slice's outline are not allowed, so a leg that
# crosses one slice (about 71 um from channel to channel) keeps that span.
# The balance that follows sets the delay at each slice's pin, here on the
# placement estimate and again on global route's parasitics. The legs keep
# the default rule: a wider rule would halve their resistance, but the
# estimates that the balance reads take each layer at its default width.

set ::leg_cell BUFx12_ASAP7_75t_L
set ::leg_split_um [expr {[info exists ::env(CVF_LEG_SPLIT_UM)] ? $::env(CVF_LEG_SPLIT_UM) : 50.0}]
set ::leg_count 0
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

set leg_slices [lsort [lmap cell [get_cells -filter "ref_name == cvf_slice" *] {get_full_name $cell}]]
if {[llength $leg_slices] != 8} {
  utl::error FLW 970 "Found [llength $leg_slices] slices for the clock legs, expected 8."
}

# The channels between vertically adjacent slices, as {low high} in um
set spans [lsort -real -index 0 [lmap name $leg_slices {
  set box [[$::block findInst $name] getBBox]
  list [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}]]
set ::leg_channels {}
for {set i 0} {$i < [llength $spans] - 1} {incr i} {
  set low [lindex $spans $i 1]
  set high [lindex $spans [expr {$i + 1}] 0]
  if {$high - $low > 1.0 && $high - $low < 20.0} {
    lappend ::leg_channels [list $low $high]
  }
}
puts "Clock legs: [llength $::leg_channels] channels between slices, split above $::leg_split_um um"
foreach channel $::leg_channels {
  puts [format "  channel %.3f to %.3f um" {*}$channel]
}

proc leg_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc leg_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Walk one slice's clock path back to the mux and repeat its long legs
proc repeat_legs {slice} {
  set sink [[$::block findInst $slice] findITerm clk]
  set hops 0
  while {$hops < 64} {
    incr hops
    set driver [leg_driver $sink]
    if {$driver eq ""} {
      utl::error FLW 971 "The clock path of $slice ends on an undriven net."
    }
    set inst [$driver getInst]
    if {[string match u_fuse_clock_mux/* [$inst getName]] || [$inst getName] eq "u_pll"} {
      break
    }
    lassign [leg_pin_xy $driver] dx dy
    lassign [leg_pin_xy $sink] sx sy
    set length [expr {abs($dx - $sx) + abs($dy - $sy)}]
    if {$length > $::leg_split_um} {
      # Channels strictly between driver and sink, nearest the sink first
      set points {}
      foreach channel $::leg_channels {
        set cy [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
        if {$cy > min($dy, $sy) + 10.0 && $cy < max($dy, $sy) - 10.0} {
          lappend points [list [expr {abs($cy - $sy)}] $cy]
        }
      }
      set load $sink
      foreach point [lsort -real -index 0 $points] {
        set cy [lindex $point 1]
        set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set name cvf_leg_$::leg_count
        insert_buffer -buffer_cell $::leg_cell -net [get_nets -of_objects $load_pin] -load_pins $load_pin \
          -location [list $sx $cy] -buffer_name $name -net_name ${name}_net
        incr ::leg_count
        # insert_buffer may add a number to the name: take the new driver
        set buffer [[leg_driver $load] getInst]
        puts [format "Leg to %s: %s drives %s at %.1f um; repeater %s at (%.1f, %.1f)" $slice \
          [$inst getName] [[$load getInst] getName] $length [$buffer getName] $sx $cy]
        set load [$buffer findITerm A]
      }
      if {![llength $points]} {
        puts [format "Leg to %s: %s drives %s at %.1f um across one slice, kept" $slice \
          [$inst getName] [[$sink getInst] getName] $length]
      }
    }
    # On to the driver's input
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next $iterm
        break
      }
    }
    if {$next eq ""} {
      utl::error FLW 972 "No input on [$inst getName] in the clock path of $slice."
    }
    set sink $next
  }
}

foreach slice $leg_slices {
  repeat_legs $slice
}
puts "Clock legs: $::leg_count repeaters"

estimate_parasitics -placement
