# Flat timing of cvf_top and its slices

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set started [clock seconds]
set problems {}
set notes {}

proc progress {text} {
  puts "flat $::mode $::corner: $text"
  flush stdout
}

proc problem {text} {
  lappend ::problems $text
  progress "FAIL $text"
}

proc note {text} {
  lappend ::notes $text
  progress "note: $text"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Write the summary and leave with the verdict
proc finish {} {
  global corner mode out problems notes estimate figures lead_lines port_lines
  set result [expr {[llength $problems] ? "FAIL" : ($estimate ? "ESTIMATE" : "PASS")}]
  if {$estimate && $result eq "FAIL"} {
    set result "FAIL-ESTIMATE"
  }
  set line "FIGURE flat_timing mode=$mode corner=$corner"
  foreach {key value} $figures {
    append line " $key=$value"
  }
  append line " result=$result"
  set report [open $out/summary.txt w]
  puts $report $line
  foreach text [concat $port_lines $lead_lines] {
    puts $report $text
  }
  foreach text $problems {
    puts $report "fail: $text"
  }
  foreach text $notes {
    puts $report "note: $text"
  }
  if {$estimate} {
    puts $report "note: not a sign-off figure, because the top has no extracted parasitics"
  }
  close $report
  progress "done in [expr {[clock seconds] - $::started}] s"
  puts $line
  foreach text [concat $port_lines $lead_lines] {
    puts $text
  }
  if {$estimate} {
    puts "flat $mode $corner: ESTIMATE, not a sign-off figure"
  }
  exit [expr {$result eq "PASS" ? 0 : ($result eq "ESTIMATE" ? 3 : 1)}]
}

set estimate 0
set figures {}
set lead_lines {}
set port_lines {}

# Check the inputs
set libraries $::env(FLAT_LIBS)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set slice_config $::env(FLAT_SLICE_CONFIG)
foreach path [concat $libraries [list $slice_netlist $top_netlist $slice_spef $sdc $slice_config]] {
  if {![file isfile $path] || [file size $path] == 0} {
    problem "missing input $path"
  }
}
if {![llength $libraries]} {
  problem "no Liberty files given"
}
if {$corner ni {SS TT FF}} {
  problem "no corner $corner"
}
set lead_only [expr {$corner eq "TT" || ([info exists ::env(FLAT_LEAD_ONLY)] && $::env(FLAT_LEAD_ONLY) eq "1")}]
if {$lead_only && $mode ne "func"} {
  problem "the clock lead is measured in func only"
}

# Take a top without parasitics only in a development run
# TT is a corner for the clock lead alone, which needs the top's extraction.
set allow_no_top_spef [expr {[info exists ::env(FLAT_ALLOW_NO_TOP_SPEF)] && $::env(FLAT_ALLOW_NO_TOP_SPEF) eq "1"}]
set top_spef_estimated [expr {[info exists ::env(FLAT_TOP_SPEF_ESTIMATED)] && $::env(FLAT_TOP_SPEF_ESTIMATED) eq "1"}]
if {$top_spef eq "" || ![file isfile $top_spef] || [file size $top_spef] == 0} {
  if {$allow_no_top_spef && $corner ne "TT"} {
    set estimate 1
    note "no top SPEF ($top_spef), so top nets carry pin loads only"
    set top_spef ""
  } elseif {$corner eq "TT"} {
    problem "missing top SPEF '$top_spef', which TT needs from the top's sign-off extraction"
  } else {
    problem "missing top SPEF '$top_spef'"
  }
} elseif {$top_spef_estimated} {
  set estimate 1
  note "top SPEF $top_spef is a placement estimate, not an extraction"
}
if {[llength $problems]} {
  finish
}

# Read the corner's views and link
progress "reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}
progress "reading $slice_netlist and $top_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes cvf_top]} {
  problem "link_design cvf_top failed"
  finish
}

# Find the slice instances by their cell
set slices {}
foreach instance [get_cells -filter "ref_name == cvf_slice" *] {
  lappend slices [get_full_name $instance]
}
set slices [lsort -dictionary $slices]
progress "slice instances: $slices"
if {[llength $slices] != 8} {
  problem "expected 8 cvf_slice instances, found [llength $slices]"
}

# Read the parasitics
# The top SPEF must come first. OpenSTA adds a block's nets that cross its
# ports to the parent net's network only if that network already exists,
# and a top-level read replaces it. No timing may be queried in between,
# because a reduced model made then is not updated by the later reads.
if {$top_spef ne ""} {
  progress "reading $top_spef"
  read_spef $top_spef
}
set skipped [expr {[info exists ::env(FLAT_SKIP_SLICE_SPEF)] ? $::env(FLAT_SKIP_SLICE_SPEF) : ""}]
foreach slice $slices {
  if {$slice in $skipped} {
    note "$slice left without its SPEF (FLAT_SKIP_SLICE_SPEF)"
    continue
  }
  progress "reading $slice_spef for $slice"
  read_spef -path $slice $slice_spef
}

# Check the annotation
# Every driver must be annotated, each of its loads included. Without a top
# SPEF, drivers of top nets are counted apart and the run is an estimate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counted [dict create]
foreach kind {unannotated partial} {
  foreach side {slice top} {
    dict set counted $kind $side 0
  }
}
set examples [dict create slice {} top {}]
set parsed 0
set floating 0

# Count a driver on the side whose parasitics are missing
# A partly annotated driver counts against the slices if a load without
# parasitics is inside its own slice, or for a top driver inside any slice.
# Without a top SPEF a top driver has no parasitic node, so OpenSTA lists all
# of its loads, and it counts against the top.
proc count_driver {kind side pin} {
  global counted examples
  dict set counted $kind $side [expr {[dict get $counted $kind $side] + 1}]
  if {[llength [dict get $examples $side]] < 4} {
    dict lappend examples $side "$kind $pin"
  }
}

set partial_pin ""
set partial_side top
set partial_owner ""
foreach text [concat [split $annotation \n] [list "Found end"]] {
  if {$partial_pin ne "" && ([regexp {^ \S+$} $text] || [string match "Found*" $text])} {
    count_driver partial $partial_side $partial_pin
    set partial_pin ""
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $text -> count]} {
    set section unannotated
    set total(unannotated) $count
    incr parsed
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $text -> count]} {
    set section partial
    set total(partial) $count
    incr parsed
  } elseif {$text eq "Found end" || [string trim $text] eq ""} {
    continue
  } elseif {[regexp {^ (\S+)$} $text -> pin]} {
    # Skip outputs that drive nothing, such as the tree's dummy loads
    set driver [get_pins -quiet $pin]
    if {$driver ne "" && [$driver net] eq "NULL"} {
      incr floating
      continue
    }
    if {$section eq "partial"} {
      set partial_pin $pin
      set partial_side top
      set partial_owner [expr {[regexp {^(u_slice_\d+)/} $pin -> owner] ? "$owner/*" : ($top_spef eq "" ? "" : "u_slice_*/*")}]
    } else {
      count_driver unannotated [expr {[regexp {^u_slice_\d+/} $pin] ? "slice" : "top"}] $pin
    }
  } elseif {[regexp {^  (\S+)$} $text -> load]} {
    if {$partial_owner ne "" && [string match $partial_owner $load]} {
      set partial_side slice
    }
  } else {
    problem "unparsed annotation line '$text'"
  }
}
if {$parsed != 2} {
  problem "report_parasitic_annotation gave no counts"
} else {
  foreach kind {unannotated partial} {
    set found_total($kind) [expr {[dict get $counted $kind slice] + [dict get $counted $kind top]}]
  }
  if {$found_total(unannotated) + $found_total(partial) + $floating != $total(unannotated) + $total(partial)} {
    problem "annotation report lists [expr {$found_total(unannotated) + $found_total(partial) + $floating}] drivers but counts [expr {$total(unannotated) + $total(partial)}]"
  }
}
set annotation_file [open $out/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
dict for {kind sides} $counted {
  dict for {side count} $sides {
    lappend figures ${kind}_${side}_drivers $count
  }
}
lappend figures floating_drivers $floating
progress "annotation: $counted, $floating outputs that drive no net"
set slice_missing [expr {[dict get $counted unannotated slice] + [dict get $counted partial slice]}]
set top_missing [expr {[dict get $counted unannotated top] + [dict get $counted partial top]}]
if {$slice_missing} {
  problem "$slice_missing drivers inside the slices are not fully annotated (first: [dict get $examples slice])"
}
if {$top_missing && !$estimate} {
  problem "$top_missing drivers of top nets are not fully annotated (first: [dict get $examples top])"
} elseif {$top_missing} {
  note "$top_missing drivers of top nets are not fully annotated, accepted only in an estimate"
}

# Take the top's port references from the top's own registers
# Read flat, at_mean_arrival would rank the slices' registers and SRAMs with
# the top's and move the ring and scan ports' reference by some 70 ps
# against the top's own sign-off, where the slices are blocks. Each time the
# SDC sources the arrival helpers, their register list is narrowed to the
# top's registers. The data port groups' means still count their port
# registers inside the slices (port_reference.tcl), and only the register
# that stands in for each mean is the top's. The slices' own budgets are
# measured from their own registers below.
rename source ::flat_source
proc source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    if {[info commands ::clock_arrival::all_latencies] eq ""} {
      rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    } else {
      rename ::clock_arrival::latencies {}
    }
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
          if {![string match u_slice_* [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}

# Read the mode's constraints
# The SDC's at_mean_arrival propagates every clock once the tree is built.
set ::clock_tree_built 1
progress "reading $sdc"
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Let the clock gates pass the clock
# In shift mode test_mode holds every clock gate's SE high, and OpenSTA then
# passes no clock edge through the gate, which would leave every gated
# register untimed. With SE held low instead and ENA free, the gate passes
# the clock on the same cells and wires. In func mode SE is low already.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}
progress "[llength $clock_gates] clock gates timed as open"

# Measure only the clock lead in TT and in a run for the lead alone
# Setup is judged at SS and hold at FF, and TT times no check.
if {$lead_only} {
  note "setup, hold and the slice port budgets are not checked in this session"
  source [file join [file dirname [info script]] clock_lead.tcl]
  finish
}

# Time the design
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
progress "timing $check"
set wns [ps [sta::worst_slack_cmd $side]]
set tns [ps [sta::total_negative_slack_cmd $side]]
progress "$check WNS $wns ps, TNS $tns ps"

# Note the registers that the SDC referred its port delays to
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [string range $key 0 [expr {[string first , $key] - 1}]]
  set label [string range $key [expr {[string first , $key] + 1}] end]
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  set latency [expr {[dict exists $found $clock] ? [ps [lindex [dict get $found $clock] 1]] : "-"}]
  lappend references [list $clock $label $latency]
  progress "port delays of $clock refer to $label, latency $latency ps"
}
if {[namespace exists ::port_reference]} {
  foreach group [lsort [array names ::port_reference::chosen]] {
    set pin $::port_reference::chosen($group)
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set latency [expr {[dict exists $found clk_fuse] ? [ps [lindex [dict get $found clk_fuse] 1]] : "-"}]
    set means [::port_reference::group_means clk_fuse $group]
    set label "[get_full_name $pin] for the $group ports, whose registers' mean is [ps [lindex $means 1]] ps"
    lappend references [list clk_fuse $label $latency]
    progress "port delays of clk_fuse for the $group ports refer to [get_full_name $pin], latency $latency ps, port registers' mean [ps [lindex $means 1]] ps"
  }
}

# Sort endpoints by where their worst path runs
proc place_of {pin} {
  if {[regexp {^(u_slice_\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

progress "listing endpoints"
set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
progress "[llength $ends] endpoints timed"
if {![llength $ends]} {
  problem "no endpoint is timed"
}
foreach group {slice across top} {
  set group_wns($group) ""
  set group_tns($group) 0.0
  set group_fails($group) 0
  set group_count($group) 0
  set group_worst($group) ""
}
foreach end $ends {
  set path [$end path]
  set start [[$path start_path] pin]
  set from [place_of $start]
  set to [place_of [$end pin]]
  if {$from eq "top" && $to eq "top"} {
    set group top
  } elseif {$from eq $to} {
    set group slice
  } else {
    set group across
  }
  set slack [$end slack]
  incr group_count($group)
  if {$group_wns($group) eq "" || $slack < $group_wns($group)} {
    set group_wns($group) $slack
    set group_worst($group) $end
  }
  if {$slack < 0} {
    set group_tns($group) [expr {$group_tns($group) + $slack}]
    incr group_fails($group)
  }
}
lappend figures ${check}_wns_ps $wns ${check}_tns_ps $tns
foreach group {slice across top} {
  set shown [expr {$group_wns($group) eq "" ? "none" : [ps $group_wns($group)]}]
  lappend figures ${check}_wns_${group}_ps $shown
  if {$group_fails($group)} {
    problem "$group_fails($group) $check endpoints fail in group '$group', worst $shown ps"
  }
}
if {$wns < 0 && $group_fails(slice) + $group_fails(across) + $group_fails(top) == 0} {
  problem "$check WNS $wns ps on no listed endpoint"
}

# Write the timing report
set report [open $out/timing.rpt w]
puts $report "Flat $check timing, mode $mode, corner $corner"
puts $report ""
puts $report "Top netlist      $top_netlist"
puts $report "Top SPEF         [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $report "Slice netlist    $slice_netlist"
puts $report "Slice SPEF       $slice_spef"
puts $report "Constraints      $sdc"
puts $report "Estimate         [expr {$estimate ? "yes, not a sign-off figure" : "no"}]"
puts $report ""
foreach reference $references {
  lassign $reference clock label latency
  puts $report "Port delays of $clock refer to $label (latency $latency ps)"
}
puts $report ""
puts $report [format "%-8s %10s %12s %10s %10s" group "WNS (ps)" "TNS (ps)" failing endpoints]
foreach group {slice across top} {
  set shown [expr {$group_wns($group) eq "" ? "-" : [ps $group_wns($group)]}]
  puts $report [format "%-8s %10s %12s %10d %10d" $group $shown [ps $group_tns($group)] $group_fails($group) $group_count($group)]
}
puts $report [format "%-8s %10s %12s" all $wns $tns]
puts $report ""
puts $report "Group 'slice' holds paths that start and end in one slice, 'top' paths"
puts $report "that start and end in the top, and 'across' every other path. Each"
puts $report "endpoint is counted once, in the group of its worst path."
puts $report ""
close $report
foreach group {slice across top} {
  if {$group_worst($group) ne ""} {
    sta::redirect_file_append_begin $out/timing.rpt
    puts "Worst path in group '$group'"
    sta::report_path_end $group_worst($group)
    puts ""
    sta::redirect_file_end
  }
}
set worst_ends [lrange $ends 0 9]
sta::redirect_file_append_begin $out/timing.rpt
puts "Ten worst endpoints"
foreach end $worst_ends {
  puts [format "%10s  %s" [ps [$end slack]] [get_full_name [$end pin]]]
}
sta::redirect_file_end
unset ends

# Check the slice port budgets
# The budgets are set for func. In shift, scan_en holds every flop on its
# scan input, so the lanes have no timed path and the check is not run.
if {$mode eq "func"} {
  progress "checking slice port budgets"
  sta::find_requireds
  source [file join [file dirname [info script]] budgets.tcl]
} else {
  note "slice port budgets are checked in func only"
}

# The data port groups against the mean arrival at their port registers
# The constraints can refer a port's delay to a pin only, so they take the
# register nearest the group's mean (port_reference.tcl). Each group's worst
# port slack is read here and moved by that register's distance r from the
# mean (its arrival minus the mean): inputs by +r for setup and -r for hold,
# outputs by -r for setup and +r for hold. A group under zero so fails, as
# the interface specification counts every delay from that mean (Port
# timing).
if {$mode eq "func"} {
  if {![namespace exists ::port_reference] || ![array size ::port_reference::chosen]} {
    problem "the constraints name no port group reference"
  }
  set port_worst ""
  foreach group [lsort [array names ::port_reference::chosen]] {
    set pin $::port_reference::chosen($group)
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set means [::port_reference::group_means clk_fuse $group]
    if {![dict exists $found clk_fuse] || [llength $means] != 2} {
      problem "no arrival of clk_fuse at the $group ports' reference or its registers"
      continue
    }
    if {[info exists ::env(FLAT_PORT_OFFSET_PS)]} {
      # A made-up distance, to see the check fail
      set offset [expr {$::env(FLAT_PORT_OFFSET_PS) * 1e-12}]
      note "the $group reference is taken $::env(FLAT_PORT_OFFSET_PS) ps from its mean (FLAT_PORT_OFFSET_PS)"
    } else {
      set offset [expr {[lindex [dict get $found clk_fuse] 1] - [lindex $means 1]}]
    }
    set sides [dict get $::port_reference::groups $group]
    foreach {direction key} {input inputs output outputs} {
      if {![llength [dict get $sides $key]]} continue
      set ports [get_ports -quiet -filter "direction == $direction" [dict get $sides $key]]
      if {![llength $ports]} {
        problem "no $direction port of the $group group ([dict get $sides $key])"
        continue
      }
      set where [expr {$direction eq "input" ? "-from" : "-to"}]
      set path [lindex [find_timing_paths $where $ports -path_delay $side] 0]
      if {$path eq ""} {
        problem "no timed $check path through the $group group's $key"
        continue
      }
      set sign [expr {($direction eq "input") == ($side eq "max") ? 1 : -1}]
      set slack [$path slack]
      set from_mean [expr {$slack + $sign * $offset}]
      set line [format "PORTS group=%s ports=%s check=%s sdc_ps=%s reference_from_mean_ps=%s from_mean_ps=%s at=%s" \
        $group $key $check [ps $slack] [ps $offset] [ps $from_mean] [get_full_name [$path pin]]]
      progress $line
      lappend port_lines $line
      if {$port_worst eq "" || $from_mean < $port_worst} {
        set port_worst $from_mean
      }
      if {$from_mean < 0} {
        problem "the $group group's $key miss $check by [ps $from_mean] ps counted from their port registers' mean"
      }
    }
  }
  lappend figures port_${check}_from_mean_ps [expr {$port_worst eq "" ? "none" : [ps $port_worst]}]
}

# Measure the lead of the forwarded clocks
if {$mode eq "func"} {
  source [file join [file dirname [info script]] clock_lead.tcl]
}

finish
