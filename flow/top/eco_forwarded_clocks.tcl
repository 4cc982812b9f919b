# Centre each forwarded clock's lead D in the top's routed ECO
#
# Sourced by eco_clock_trim.tcl in a round that names a flat run of its
# base database (CVF_ECO_FLAT_DIR). D is the mean arrival of clk_fuse at the
# registers of a forwarded clock's data ports minus its arrival at the pin
# (doc/interface.rst, Lead D of the forwarded clocks), and the flat run
# measures it at SS and FF against the specification's range
# (clock_lead.tcl). The pin's edge leaves the clock root through the two
# BUFx12f of its wrapper (u_root_buffer, u_pin_buffer), whose three
# thresholds share one layout; a swap there moves the pin alone and no
# register. On the development top of the clean build's slice, east's D
# read 377.3 to 379.7 ps at SS (range 380 to 410 ps) and 221.8 to 222.5 ps
# at FF (220 to 250 ps); both buffers from LVT to SLVT take 13.4 ps off the
# pin's arrival at SS and 4.9 ps at FF, and 12.3 and 4.4 ps on west.
#
# For each forwarded clock this tries both buffers at each threshold and
# keeps the one whose D, the flat run's figure moved by the session's
# change in the pin's arrival, lies furthest inside the range at the worse
# of SS and FF; a threshold that does no better than 0.5 ps over the
# present one is not taken. A missing or unreadable figure stops the round.

# {port {corner {lead_ps lo hi}}} from the flat run's func summaries
proc forwarded_leads {dir ports} {
  set leads [dict create]
  foreach corner {SS FF} {
    set file [file join $dir func_$corner summary.txt]
    if {![file isfile $file]} {
      error "no flat summary $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {![string match "FIGURE clock_lead *" $line]} continue
      if {![regexp {pin=(\S+) corner=(\S+) lead_ps=(-?[0-9.]+) .*range_ps=(-?[0-9.]+)\.\.(-?[0-9.]+) } "$line " \
              -> port figure_corner lead lo hi]} {
        error "unreadable clock lead figure in $file: $line"
      }
      if {$figure_corner eq $corner} {
        dict set leads $port $corner [list $lead $lo $hi]
      }
    }
    foreach port $ports {
      if {![dict exists $leads $port $corner]} {
        error "no clock lead figure of $port at $corner in $file"
      }
    }
  }
  return $leads
}

# How far D lies inside its range at the worse corner, in ps
proc lead_inside_ps {leads port shifts} {
  set inside 1e9
  foreach corner {SS FF} shift $shifts {
    lassign [dict get $leads $port $corner] lead lo hi
    set moved [expr {$lead + $shift}]
    set inside [expr {min($inside, $moved - $lo, $hi - $moved)}]
  }
  return $inside
}

if {[info exists ::env(CVF_ECO_FLAT_DIR)] && $::env(CVF_ECO_FLAT_DIR) ne ""} {
  set forwarded {clk_out_west west clk_out_east east}
  if {[catch {forwarded_leads $::env(CVF_ECO_FLAT_DIR) [dict keys $forwarded]} leads]} {
    utl::error FLW 988 "Forwarded clocks: $leads."
  }
  # The pin buffer's output at slow and at fast, midway between early and
  # late as the lead is measured
  proc pin_edge_ps {side} {
    sta::worst_slack_cmd max
    set pin [lindex [[get_pins u_clock_out_$side/u_pin_buffer/Y] vertices] 0]
    set found [::clock_arrival::at_vertex $pin rise 1]
    if {![dict exists $found clk_fuse slow] || ![dict exists $found clk_fuse fast]} {
      utl::error FLW 988 "Forwarded clocks: no arrival of clk_fuse at u_clock_out_$side/u_pin_buffer/Y."
    }
    return [list [expr {[dict get $found clk_fuse slow] * 1e12}] [expr {[dict get $found clk_fuse fast] * 1e12}]]
  }
  dict for {port side} $forwarded {
    set buffers {}
    foreach name {u_root_buffer u_pin_buffer} {
      set inst [[ord::get_db_block] findInst u_clock_out_$side/$name]
      if {$inst eq "NULL" || ![regexp {^(BUFx12f_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
        utl::error FLW 988 "Forwarded clocks: no BUFx12f u_clock_out_$side/$name."
      }
      lappend buffers $inst
    }
    set present [[[lindex $buffers 0] getMaster] getName]
    lassign [pin_edge_ps $side] slow_before fast_before
    set best [list [lead_inside_ps $leads $port {0 0}] $present]
    puts [format "Forwarded clock %s: D %.1f ps at SS, %.1f ps at FF in the flat run; %.1f ps inside its range (%s)" \
      $port [lindex [dict get $leads $port SS] 0] [lindex [dict get $leads $port FF] 0] [lindex $best 0] $present]
    foreach flavour {SL L R} {
      set cell BUFx12f_ASAP7_75t_$flavour
      foreach inst $buffers {
        replace_cell [get_cells [$inst getName]] $cell
      }
      lassign [pin_edge_ps $side] slow fast
      set inside [lead_inside_ps $leads $port [list [expr {$slow_before - $slow}] [expr {$fast_before - $fast}]]]
      puts [format "Forwarded clock %s: trial %s, pin %+.1f ps at SS and %+.1f ps at FF, %.1f ps inside its range" \
        $port $cell [expr {$slow - $slow_before}] [expr {$fast - $fast_before}] $inside]
      if {$inside > [lindex $best 0] + 0.5} {
        set best [list $inside $cell]
      }
    }
    lassign $best inside cell
    foreach inst $buffers {
      if {[[$inst getMaster] getName] ne $cell} {
        replace_cell [get_cells [$inst getName]] $cell
      }
    }
    if {$cell ne $present} {
      puts [format "Clock trim: u_clock_out_%s buffers from %s to %s, D %.1f ps inside its range" $side $present $cell $inside]
    } else {
      puts "Forwarded clock $port: buffers kept as $present"
    }
  }
}
