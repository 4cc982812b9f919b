# Lane windows of the slices, pin by pin, from a flat run
#
# Sourced by eco_repair.tcl in a round that names a flat run of its base
# database (CVF_ECO_FLAT_DIR). The flat run's tables (budget_pins.tsv of
# its func_SS and func_FF sessions) give each lane pin's margin against
# its slice budget at SS and at FF. This session's two-corner timing
# (slice_budgets.tcl, pin_margins) reads the same margins on the top with
# the slices' views, but not equal to flat timing's: on rebuild 6 it read
# slices 0 and 7 up to 12 ps more pessimistic at SS. Only its changes are
# therefore used: a lane's margin now is the flat run's plus what this
# session reads now less what it read before the round's first swap
# (lanes_snapshot, which the clock trim calls once the budgets are set up).
#
# lanes_repair then widens the window of each slice whose worst lane margin
# lies under 1.5 ps, by threshold swaps alone:
# - first a delay or clock buffer that clocks this slice alone, one
#   threshold faster or slower, which moves all its lanes (earlier: inputs
#   gain at FF and lose at SS, outputs the other way); of all such steps
#   the one that raises the slice's worst margin most, or else lowers the
#   sum of its lanes' shortfalls under the target most; where no single
#   step helps, the best pair of steps, one buffer faster and another
#   slower, whose difference moves the slice by less;
# - where no such step helps, the port buffer of each input lane under the
#   target, one threshold towards its short side (slower where FF is
#   short, faster where SS is short), where that raises the lane's worse
#   side; this moves that lane alone.
# No step may lower the design's worst setup at slow or hold at fast under
# zero or under where it was. On
# rebuild 6's second round the flat run read slice 5's lanes up to 0.7 ps
# short at FF, with every port buffer of them already RVT and every delay
# buffer SLVT, and slice 7's up to 0.4 ps short at SS and 0.2 ps at FF.

source [file join [file dirname [info script]] .. common net_drivers.tcl]
set ::lanes_target_ps 1.5
set ::lanes_thresholds {SL L R}

# The flat run's margin of every lane pin: {pin {SS FF}}
proc lanes_read_flat {dir} {
  set flat [dict create]
  foreach {corner index} {SS 0 FF 1} {
    set file $dir/func_$corner/budget_pins.tsv
    if {![file exists $file]} {
      utl::error FLW 985 "No per-pin budget table $file; run the flat timing of the base database again."
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne "slice\tgroup\tpin\tstate\tmargin_ps"} {
      utl::error FLW 985 "Unexpected header in $file."
    }
    foreach line [lrange $lines 1 end] {
      set fields [split $line \t]
      if {[llength $fields] != 5} {
        utl::error FLW 985 "Unparsed line in $file: '$line'."
      }
      lassign $fields slice group pin state margin
      if {$margin eq "-"} continue
      if {![string is double -strict $margin]} {
        utl::error FLW 985 "Unparsed margin in $file: '$line'."
      }
      if {![dict exists $flat $pin]} {
        dict set flat $pin {"" ""}
      }
      set sides [dict get $flat $pin]
      lset sides $index $margin
      dict set flat $pin $sides
    }
  }
  return $flat
}

# What this session reads before the first swap
proc lanes_snapshot {} {
  set ::lanes_flat [lanes_read_flat $::env(CVF_ECO_FLAT_DIR)]
  set ::lanes_before [dict create]
  foreach slice $::slices {
    set ::lanes_before [dict merge $::lanes_before [pin_margins $slice]]
  }
  set missing 0
  dict for {pin sides} $::lanes_before {
    if {![dict exists $::lanes_flat $pin] || "" in [dict get $::lanes_flat $pin]} {
      incr missing
    }
  }
  if {$missing} {
    utl::error FLW 985 "$missing lane pins have no margin at SS or FF in the flat run."
  }
  puts "Lane windows: [dict size $::lanes_before] lane pins read in this session and in the flat run"
}

# A lane's margins now: the flat run's, moved by this session's change
proc lanes_now {pin sides} {
  lassign [dict get $::lanes_flat $pin] flat_slow flat_fast
  lassign [dict get $::lanes_before $pin] before_slow before_fast
  lassign $sides slow fast
  if {$slow eq "" || $fast eq "" || $before_slow eq "" || $before_fast eq ""} {
    utl::error FLW 985 "No timed path through $pin in this session."
  }
  return [list [expr {$flat_slow + $slow - $before_slow}] [expr {$flat_fast + $fast - $before_fast}]]
}

# {worst shortfall} of a dict of margins now
proc lanes_score {now} {
  set worst 1e9
  set short 0.0
  dict for {pin sides} $now {
    foreach margin $sides {
      set worst [expr {min($worst, $margin)}]
      if {$margin < $::lanes_target_ps} {
        set short [expr {$short + $::lanes_target_ps - $margin}]
      }
    }
  }
  return [list $worst $short]
}

proc lanes_better {score best} {
  lassign $score worst short
  lassign $best best_worst best_short
  if {$worst > $best_worst + 0.05} {
    return 1
  }
  return [expr {$worst > $best_worst - 0.01 && $short < $best_short - 0.05}]
}

proc lanes_slice_now {slice} {
  set now [dict create]
  dict for {pin sides} [pin_margins $slice] {
    dict set now $pin [lanes_now $pin $sides]
  }
  return $now
}

# One threshold step of a cell; the new master, or nothing at either end
proc lanes_step {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $::lanes_thresholds $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::lanes_thresholds]} {
    return ""
  }
  return ${stem}[lindex $::lanes_thresholds $index]
}

# The buffers that clock this slice alone, nearest its clk pin first
proc lanes_clock_buffers {slice} {
  set found {}
  set iterm [[sta::sta_to_db_inst [get_cells $slice]] findITerm clk]
  while {[set driver [sole_buffer $iterm]] ne ""} {
    lappend found $driver
    set iterm [$driver findITerm A]
  }
  return $found
}

# The port buffer that drives an input lane pin, if it drives that pin alone
proc lanes_port_buffer {pin} {
  set split [string last / $pin]
  set inst [sta::sta_to_db_inst [get_cells [string range $pin 0 [expr {$split - 1}]]]]
  return [sole_buffer [$inst findITerm [string range $pin [expr {$split + 1}] end]]]
}

proc lanes_guard {setup_before hold_before} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  return [expr {$setup >= min(0.0, $setup_before) && $hold >= min(0.0, $hold_before)}]
}

# Widen each slice's lane window; returns the number of swaps
proc lanes_repair {} {
  set swaps 0
  foreach slice $::slices {
    set now [lanes_slice_now $slice]
    set score [lanes_score $now]
    puts [format "Lane window of %s: worst %.1f ps, %.1f ps short of %.1f ps over its lanes" \
      $slice {*}$score $::lanes_target_ps]
    set clock_buffers [lanes_clock_buffers $slice]
    for {set move 0} {$move < 40 && [lindex $score 0] < $::lanes_target_ps} {incr move} {
      set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
      set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
      # The best step of a clock buffer of this slice alone, either way
      set best ""
      foreach buffer $clock_buffers {
        set master [[$buffer getMaster] getName]
        foreach step {-1 1} {
          set target [lanes_step $buffer $step]
          if {$target eq ""} continue
          replace_cell [get_cells [$buffer getName]] $target
          set trial [lanes_slice_now $slice]
          set trial_score [lanes_score $trial]
          set guard [lanes_guard $setup_before $hold_before]
          puts [format "Lane window of %s: trial %s to %s, worst %.1f ps, %.1f ps short%s" $slice \
            [$buffer getName] $target {*}$trial_score [expr {$guard ? "" : ", against the design's worst slack"}]]
          if {$guard && [lanes_better $trial_score [expr {$best eq "" ? $score : [lindex $best 0]}]]} {
            set best [list $trial_score $buffer $target $trial]
          }
          replace_cell [get_cells [$buffer getName]] $master
        }
      }
      if {$best ne ""} {
        lassign $best score buffer target now
        set master [[$buffer getMaster] getName]
        replace_cell [get_cells [$buffer getName]] $target
        incr swaps
        puts [format "Lane window of %s: clock buffer %s from %s to %s, worst %.1f ps, %.1f ps short" \
          $slice [$buffer getName] $master $target {*}$score]
        continue
      }
      # Else a pair of such steps, one faster and one slower: the
      # difference of two buffers' steps moves the slice by less than either
      # (on rebuild 6 one step of slice 7's leg buffer moved its lanes by
      # more than their window)
      set best ""
      foreach faster $clock_buffers {
        set faster_target [lanes_step $faster -1]
        if {$faster_target eq ""} continue
        set faster_master [[$faster getMaster] getName]
        foreach slower $clock_buffers {
          if {$slower eq $faster} continue
          set slower_target [lanes_step $slower 1]
          if {$slower_target eq ""} continue
          set slower_master [[$slower getMaster] getName]
          replace_cell [get_cells [$faster getName]] $faster_target
          replace_cell [get_cells [$slower getName]] $slower_target
          set trial [lanes_slice_now $slice]
          set trial_score [lanes_score $trial]
          set guard [lanes_guard $setup_before $hold_before]
          puts [format "Lane window of %s: trial %s to %s with %s to %s, worst %.1f ps, %.1f ps short%s" $slice \
            [$faster getName] $faster_target [$slower getName] $slower_target {*}$trial_score \
            [expr {$guard ? "" : ", against the design's worst slack"}]]
          if {$guard && [lanes_better $trial_score [expr {$best eq "" ? $score : [lindex $best 0]}]]} {
            set best [list $trial_score $faster $faster_target $slower $slower_target $trial]
          }
          replace_cell [get_cells [$faster getName]] $faster_master
          replace_cell [get_cells [$slower getName]] $slower_master
        }
      }
      if {$best ne ""} {
        lassign $best score faster faster_target slower slower_target now
        foreach buffer [list $faster $slower] target [list $faster_target $slower_target] {
          set master [[$buffer getMaster] getName]
          replace_cell [get_cells [$buffer getName]] $target
          incr swaps
          puts [format "Lane window of %s: clock buffer %s from %s to %s" $slice [$buffer getName] $master $target]
        }
        puts [format "Lane window of %s: worst %.1f ps, %.1f ps short" $slice {*}$score]
        continue
      }
      # Else the port buffer of each input lane under the target, one step
      # towards its short side, where that raises the lane's worse side
      set moved 0
      dict for {pin sides} $now {
        lassign $sides slow fast
        if {min($slow, $fast) >= $::lanes_target_ps} continue
        if {[get_property [get_pins $pin] direction] ne "input"} continue
        set buffer [lanes_port_buffer $pin]
        if {$buffer eq ""} continue
        set target [lanes_step $buffer [expr {$fast < $slow ? 1 : -1}]]
        if {$target eq ""} continue
        set master [[$buffer getMaster] getName]
        replace_cell [get_cells [$buffer getName]] $target
        set trial [lanes_now $pin [dict get [pin_margins_of $slice $pin] $pin]]
        if {min([lindex $trial 0], [lindex $trial 1]) > min($slow, $fast) + 0.05 && [lanes_guard $setup_before $hold_before]} {
          dict set now $pin $trial
          incr swaps
          incr moved
          puts [format "Lane window of %s: %s port buffer %s from %s to %s, %.1f/%.1f ps at SS/FF" \
            $slice $pin [$buffer getName] $master $target {*}$trial]
        } else {
          replace_cell [get_cells [$buffer getName]] $master
        }
      }
      if {!$moved} {
        puts "Lane window of $slice: no swap widens it further"
        break
      }
      set now [lanes_slice_now $slice]
      set score [lanes_score $now]
    }
    # Read the whole slice again after its last swap
    set score [lanes_score [lanes_slice_now $slice]]
    puts [format "Lane window of %s after the swaps: worst %.1f ps, %.1f ps short" $slice {*}$score]
  }
  return $swaps
}

# One pin's margins, as pin_margins reads them, without the rest of its slice
proc pin_margins_of {slice pin} {
  set saved [dict get $::budget_pins $slice]
  set index [lsearch -exact [lmap item $saved {get_full_name [lindex $item 0]}] $pin]
  if {$index < 0} {
    utl::error FLW 985 "No budget of $pin."
  }
  dict set ::budget_pins $slice [list [lindex $saved $index]]
  set result [pin_margins $slice 0]
  dict set ::budget_pins $slice $saved
  return $result
}
