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
# largest: the worst setup slack at the slow corner less an offset for the
# slice model (below), and the worst hold slack at the fast corner less
# the flow's hold margin, each over the
# paths through the slice's data pins (the scan pins left out, since shift
# runs at 10 ns). The slices share the tree's last nets, so a buffer that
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
set ::hold_margin_ps [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]

# Setup at the slow corner is read 20 ps short of the slice model's figure
# The model times a path into a slice by arcs that hold the slice's own
# clock insertion without its early derate, so flat timing reads the lanes'
# setup at SS worse than the model does (25 ps on rebuild 3's
# hist_data[33]). On rebuild 4 the balance on the model left every slice
# 13 to 40 ps ahead of the top's registers at SS in flat timing, with 9 to
# 17 ps of hold to spare on the lanes at FF: the point where the two
# margins match in flat timing lies about 8 ps later at FF, which a setup
# offset of 20 ps gives (each ps later at FF is about 1.6 ps at SS).
set ::setup_offset_ps 20.0

set slices [lsort [lmap cell [get_cells -filter "ref_name == cvf_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  utl::error FLW 961 "Found [llength $slices] slices, expected 8."
}

# The data pins of each slice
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

# The worst setup slack at slow and hold slack at fast through a slice's pins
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
  return [list $setup $hold [expr {min($setup - $::setup_offset_ps, $hold - $::hold_margin_ps)}]]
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
  lassign [slice_margins $slice] setup hold worse
  puts [format "Slice %s %s: %d delay buffers, setup %.1f ps at slow, hold %.1f ps at fast, margin %.1f ps" \
    $slice $label [llength [delay_chain $slice]] $setup $hold $worse]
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
    set margin [lindex [slice_margins $slice] 2]
    # Add buffers while each one helps
    set added 0
    while {[llength [delay_chain $slice]] < 16} {
      add_delay $slice
      set next [lindex [slice_margins $slice] 2]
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
        set next [lindex [slice_margins $slice] 2]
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
# Trim each slice by the threshold of its delay buffers
# A delay buffer moves its slice by about 22 ps at the slow corner, too
# coarse for the few picoseconds that separate setup at slow from hold at
# fast on the lanes. At the slow corner the same buffer in RVT is about
# 7 ps slower and in SLVT about 4 ps faster (the Liberty tables at a light
# load), and RVT's delay falls more from slow to fast, so
# for each buffer of a slice's chain the stage keeps the flavour that makes
# the slice's margin largest.
set ::trim_cells {BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL}
proc set_master {inst cell} {
  replace_cell [get_cells [$inst getName]] $cell
  estimate_parasitics -placement
}
foreach slice $slices {
  set margin [lindex [slice_margins $slice] 2]
  foreach buffer [delay_chain $slice] {
    set best [[$buffer getMaster] getName]
    foreach cell $::trim_cells {
      if {$cell eq $best} continue
      set before [[$buffer getMaster] getName]
      set_master $buffer $cell
      set next [lindex [slice_margins $slice] 2]
      if {$next > $margin + 0.5} {
        set margin $next
        set best $cell
      } else {
        set_master $buffer $before
      }
    }
  }
  report_slice $slice "trimmed ([join [lmap buffer [delay_chain $slice] {[$buffer getMaster] getName}] {, }])"
}

puts "Slices after the balance:"
foreach slice $slices {
  report_slice $slice "balanced"
}
