# Balance each slice against the top's registers, at both corners
#
# Sourced by post_cts.tcl. A slice's registers are clocked at the arrival
# at its clk pin plus the insertion delay inside it, which its views give
# at each corner. The data ports between the top and a slice (the lanes,
# the broadcasts and the slice's outputs) then see setup at the slow
# corner get better as the slice comes later, and hold at the fast corner
# get worse. The two corners do not move together: where long top wires
# lead to a slice, its arrival scales less with the corner than the top's
# registers, whose path is mostly buffers. On the trial of rebuild 3 the
# slices stood 7 to 35 ps later against the top's registers at the fast
# corner than at the slow one, and the lanes then took hold buffers that
# cost their setup after routing.
#
# Each delay buffer ahead of a slice's clk pin moves the slice by about
# 22 ps at the slow corner and 14 ps at the fast one. For each slice this
# stage keeps the number of buffers that makes the worse of two margins
# largest: the slice's worst port budget margin at the slow corner and at
# the fast one (below), over its data pins (the scan pins left out, since
# shift runs at 10 ns). The slices share the tree's last nets, so a buffer that
# takes one slice's pin off a net moves its neighbours a little: the
# stage passes over all eight until no buffer is added or taken away.
# Every slice keeps at least one buffer right at its pin, so that its clk
# pin sees the sharp edge with which the slice's views were measured: the
# tree's long last nets gave the bare pins 90 to 300 ps of slew.

# Hook scripts are sourced inside a procedure, so the state that the
# procedures below share is kept in the global namespace.
set ::delay_cell BUFx12_ASAP7_75t_L
set ::delay_count 0
set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]

# The objective: the slice port budgets, as flat timing checks them
# The balance first read setup and hold through the slice model, with
# setup taken 20 ps short of the model's figure. The model holds the
# slice's own room against its budgets, which differs from group to group,
# so on rebuild 5 it left slices 5 to 7 short of their history lanes'
# budget at SS by up to 20 ps, with 14 to 26 ps of model setup to spare.
# The stage now reads the lanes' budgets themselves (slice_budgets.tcl).
source [file join [file dirname [info script]] slice_budgets.tcl]

# The data pins of each slice, for the model's slacks in the reports
set ::data_pins [dict create]
foreach slice $slices {
  set pins {}
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || [string match scan_* $name]} continue
    lappend pins $pin
  }
  dict set ::data_pins $slice $pins
}

# The model's worst setup at slow and hold at fast through a slice's pins,
# reported beside the budgets, and the balance's margin
# Slacks come in the constraints' unit, ps.
proc slice_margins {slice} {
  set pins [dict get $::data_pins $slice]
  set setup 1e9
  foreach path [find_timing_paths -through $pins -path_delay max -scenes slow -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  set hold 1e9
  foreach path [find_timing_paths -through $pins -path_delay min -scenes fast -group_path_count 1] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  if {$setup > 1e8 || $hold > 1e8} {
    utl::error FLW 966 "No timed path through the data pins of $slice."
  }
  lassign [budget_margins $slice] slow fast
  return [list $setup $hold [expr {min($slow, $fast)}] $slow $fast]
}

# The balance's margin of a slice: the worse of its budget margins
proc balance_margin {slice} {
  lassign [budget_margins $slice] slow fast
  return [expr {min($slow, $fast)}]
}

# Add a delay buffer right at a slice's clk pin
proc add_delay {slice} {
  global delay_count delay_cell dbu
  set clock_pin [get_pins $slice/clk]
  set inst [sta::sta_to_db_inst [get_cells $slice]]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set y [expr {$y > ([$box yMin] + [$box yMax]) / 2.0 / $dbu ? $y + 2.0 : $y - 2.0}]
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
    -location [list $x $y] -buffer_name ${slice}_clock_delay_$delay_count -net_name ${slice}_clock_delayed_$delay_count
  incr delay_count
  estimate_parasitics -placement
}

# Take away the delay buffer right at a slice's clk pin
proc remove_delay {slice} {
  set buffer [lindex [delay_chain $slice] 0]
  if {$buffer eq ""} {
    utl::error FLW 967 "No delay buffer at the clk pin of $slice."
  }
  set clock_iterm [[sta::sta_to_db_inst [get_cells $slice]] findITerm clk]
  set upstream [[$buffer findITerm A] getNet]
  set downstream [$clock_iterm getNet]
  $clock_iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $downstream
  $clock_iterm connect $upstream
  estimate_parasitics -placement
}

proc report_slice {slice label} {
  lassign [slice_margins $slice] setup hold worse slow fast
  puts [format "Slice %s %s: %d delay buffers, model setup %.1f ps at slow, hold %.1f ps at fast; budgets %.1f ps at slow (%s), %.1f ps at fast (%s)" \
    $slice $label [llength [delay_chain $slice]] $setup $hold $slow [dict get $::worst_pins slow] $fast [dict get $::worst_pins fast]]
  return $worse
}

puts "Slices before the balance:"
foreach slice $slices {
  report_slice $slice "as built"
}
foreach slice $slices {
  if {[llength [delay_chain $slice]] == 0} {
    add_delay $slice
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  foreach slice $slices {
    set margin [balance_margin $slice]
    # Add buffers while each one helps
    set added 0
    while {[llength [delay_chain $slice]] < 16} {
      add_delay $slice
      set next [balance_margin $slice]
      if {$next > $margin + 1.0} {
        set margin $next
        incr added
      } else {
        remove_delay $slice
        break
      }
    }
    # Otherwise take buffers away while that helps
    set removed 0
    if {!$added} {
      while {[llength [delay_chain $slice]] > 1} {
        remove_delay $slice
        set next [balance_margin $slice]
        if {$next > $margin + 1.0} {
          set margin $next
          incr removed
        } else {
          add_delay $slice
          break
        }
      }
    }
    if {$added || $removed} {
      set changed 1
    }
    report_slice $slice "pass $pass, $added added, $removed taken away"
  }
  if {!$changed} break
}
# Trim each slice by the thresholds of its delay buffers
# A delay buffer moves its slice by about 22 ps at the slow corner, too
# coarse for the few picoseconds that separate the budgets at slow and at
# fast. The three thresholds of BUFx12 share a layout, and their delays
# scale differently from slow to fast: RVT is slower than SLVT at both
# corners and falls more from slow to fast, so each RVT buffer in place
# of an SLVT one moves the slice later at SS by more than at FF and widens
# the window between the two budgets. On rebuild 5 the history lanes of
# slices 5 to 7 had no window left at all: their clocks come over 32 to
# 54 ps of wire, which does not scale, against 17 to 23 ps for slices 2
# to 4. For each slice the stage tries one buffer fewer, as many and one
# more than the count above, each with every mix of R, L and SL (the
# order along the chain matters little, since the buffers abut), and keeps
# the best margin; a mix that does no better than 0.5 ps over a plainer one
# (fewer buffers, then fewer RVT) is not taken.
proc set_chain {slice count mix} {
  while {[llength [delay_chain $slice]] < $count} {
    add_delay $slice
  }
  while {[llength [delay_chain $slice]] > $count} {
    remove_delay $slice
  }
  set swapped 0
  foreach buffer [delay_chain $slice] cell $mix {
    if {[[$buffer getMaster] getName] ne $cell} {
      replace_cell [get_cells [$buffer getName]] $cell
      set swapped 1
    }
  }
  # A swap leaves the estimated parasitics stale (EST-0104 otherwise)
  if {$swapped} {
    estimate_parasitics -placement
  }
}
foreach slice $slices {
  set start [llength [delay_chain $slice]]
  set best ""
  for {set count [expr {max(1, $start - 1)}]} {$count <= min(16, $start + 1)} {incr count} {
    for {set rvt 0} {$rvt <= $count} {incr rvt} {
      for {set lvt 0} {$rvt + $lvt <= $count} {incr lvt} {
        set mix [concat [lrepeat $rvt BUFx12_ASAP7_75t_R] [lrepeat $lvt BUFx12_ASAP7_75t_L] \
                   [lrepeat [expr {$count - $rvt - $lvt}] BUFx12_ASAP7_75t_SL]]
        set_chain $slice $count $mix
        set margin [balance_margin $slice]
        if {$best eq "" || $margin > [lindex $best 0] + 0.5} {
          set best [list $margin $count $mix]
        }
      }
    }
  }
  lassign $best margin count mix
  set_chain $slice $count $mix
  estimate_parasitics -placement
  report_slice $slice "trimmed ([join [lmap buffer [delay_chain $slice] {[$buffer getMaster] getName}] {, }])"
}

# Pad the input lanes of a slice that is clocked late
# A slice comes no earlier than its one delay buffer, and on the release
# build of 90115aa the tree clocked slices 2 and 5 so late against the west
# ports' mean that their current lanes missed the minimum budget at FF
# (-14.8 and -4.5 ps) with 42 to 45 ps to spare at SS. Such a lane gets a
# delay buffer right at the slice pin, one more each round while it misses
# at FF, and only while its room at SS stays above the pad's cost. A pad
# that leaves the lane short at SS is taken out again.
set ::pad_cell BUFx2_ASAP7_75t_R
set ::pad_count 0
set pad_target_ps 5.0
set pad_slow_cost_ps 25.0

proc add_lane_pad {pin_name} {
  global pad_cell pad_count dbu
  set pin [get_pins $pin_name]
  set slice [get_cells -of_objects $pin]
  set box [[sta::sta_to_db_inst $slice] getBBox]
  set iterm [[sta::sta_to_db_inst $slice] findITerm [get_property $pin lib_pin_name]]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? $x - 1.5 : $x + 1.5}]
  set name [get_full_name $slice]_lane_pad_$pad_count
  insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  incr pad_count
  return $name
}

proc remove_lane_pad {name pin_name} {
  set buffer [[ord::get_db_block] findInst $name]
  set slice [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set iterm [$slice findITerm [get_property [get_pins $pin_name] lib_pin_name]]
  set upstream [[$buffer findITerm A] getNet]
  set downstream [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $downstream
  $iterm connect $upstream
}

foreach slice $slices {
  set inputs [dict create]
  foreach item [dict get $::budget_pins $slice] {
    lassign $item pin direction
    if {$direction eq "input"} {
      dict set inputs [get_full_name $pin] 1
    }
  }
  set kept 0
  set dropped 0
  for {set round 0} {$round < 4} {incr round} {
    set added [dict create]
    dict for {name sides} [pin_margins $slice] {
      lassign $sides slow fast
      if {![dict exists $inputs $name] || $fast eq "" || $slow eq ""} continue
      if {$fast >= $pad_target_ps || $slow < $pad_target_ps + $pad_slow_cost_ps} continue
      dict set added $name [add_lane_pad $name]
    }
    if {![dict size $added]} break
    estimate_parasitics -placement
    set margins [pin_margins $slice]
    set removed 0
    dict for {name pad} $added {
      if {[lindex [dict get $margins $name] 0] < $pad_target_ps} {
        remove_lane_pad $pad $name
        incr removed
      }
    }
    if {$removed} {
      estimate_parasitics -placement
    }
    incr kept [expr {[dict size $added] - $removed}]
    incr dropped $removed
    if {$removed == [dict size $added]} break
  }
  if {$kept || $dropped} {
    report_slice $slice "padded ($kept lane pads kept, $dropped taken out)"
  }
}

puts "Slices after the balance:"
foreach slice $slices {
  report_slice $slice "balanced"
}
