# cvf_top layout check

# Run from the project root: openroad -no_splash -exit scripts/check_top_layout.tcl
# TOP_ODB names the routed top, SLICE_ODB the routed slice, and SDC_FILES
# may replace the list of SDC files that are searched for slew limits.
set root [file dirname [file dirname [file normalize [info script]]]]
set top_file build/top/results/asap7/cvf_top/base/6_final.odb
set slice_file build/slice/results/asap7/cvf_slice/eco/6_final.odb
if {[info exists ::env(TOP_ODB)]} { set top_file $::env(TOP_ODB) }
if {[info exists ::env(SLICE_ODB)]} { set slice_file $::env(SLICE_ODB) }

set failures 0

proc pass {message} {
  puts "pass: $message"
}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "FAIL count: $failures"
    exit 1
  }
  puts "PASS: cvf_top layout"
  exit 0
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc um2 {value} {
  return [expr {$value / 1.0e6}]
}

proc load {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
    finish
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$file holds no design"
    finish
  }
  set block [$chip getBlock]
  if {[$block getDbUnitsPerMicron] != 1000} {
    fail "$file has [$block getDbUnitsPerMicron] database units per micron, 1000 expected"
    finish
  }
  puts "Read [$block getName] from $file"
  return $block
}

# Sort standard cells into logic, taps and fill
# Fill is CORE_SPACER and taps CORE_WELLTAP in the ASAP7 LEF. Everything else
# that is no block counts as a cell, decap included.
proc cell_kind {master} {
  if {[$master isBlock]} { return macro }
  switch [$master getType] {
    CORE_SPACER  { return fill }
    CORE_WELLTAP { return tap }
  }
  return cell
}

# Count threshold flavours of the cells
# Returns {R count L count SL count other {names}} over cells without fill and taps.
proc flavour_counts {block} {
  set counts {R 0 L 0 SL 0 other {}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "cell"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict lappend counts other [$master getName]
    }
  }
  return $counts
}

proc judge_flavours {level counts} {
  set other [lsort -unique [dict get $counts other]]
  if {[llength $other]} {
    fail "$level: [llength [dict get $counts other]] cells of unknown threshold flavour ([lrange $other 0 4])"
    return
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    fail "$level: no standard cells found"
    return
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set line [format "%s: SLVT %.1f%% of %d cells (SL %d, L %d, R %d), at most 32%%" \
    $level $share $total [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
  if {$share > 32.0} {
    fail $line
  } else {
    pass $line
  }
}

set top [load $top_file]
set slice [load $slice_file]

# Find the slices and the PLL in the top
puts "Slices and PLL"
set slice_master cvf_slice
set before $failures
if {[$slice getName] ne $slice_master} {
  fail "$slice_file holds [$slice getName], not $slice_master"
}
for {set index 0} {$index < 8} {incr index} {
  set inst [$top findInst u_slice_$index]
  if {$inst eq "NULL"} {
    fail "u_slice_$index is missing from the top"
  } elseif {[[$inst getMaster] getName] ne $slice_master} {
    fail "u_slice_$index is a [[$inst getMaster] getName], not $slice_master"
  }
}
set slice_insts {}
set plls {}
foreach inst [$top getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $slice_master} { lappend slice_insts [$inst getName] }
  if {$name eq "cvf_pll"} { lappend plls $inst }
}
if {[llength $slice_insts] != 8} {
  fail "the top holds [llength $slice_insts] instances of $slice_master, 8 expected"
}
if {[llength $plls] != 1} {
  fail "the top holds [llength $plls] instances of cvf_pll, 1 expected"
  finish
}
set pll [lindex $plls 0]

# Compare the slice abstract with the routed slice
# Utilization is taken from the routed slice for all eight instances, which
# holds only while the abstract in the top has that slice's outline.
set abstract [[$top getDataBase] findMaster $slice_master]
set slice_die [$slice getDieArea]
if {$abstract eq "NULL"} {
  fail "the top has no master $slice_master"
} elseif {[$abstract getWidth] != [$slice_die dx] || [$abstract getHeight] != [$slice_die dy]} {
  fail [format "abstract %s is %.3f x %.3f um, the routed slice %.3f x %.3f um" $slice_master \
    [um [$abstract getWidth]] [um [$abstract getHeight]] [um [$slice_die dx]] [um [$slice_die dy]]]
}
if {$failures == $before} {
  pass [format "u_slice_0 to u_slice_7 are the one master %s (%.3f x %.3f um, as routed), one cvf_pll" \
    $slice_master [um [$slice_die dx]] [um [$slice_die dy]]]
}

# Measure the slice utilization
# The specification gives the 52% target without a tolerance, so this check
# fails outside 45 to 60%, a band of its own. Utilization counts cells, taps
# and macros over the core, as the specification does.
puts "Slice utilization, from $slice_file"
set area {cell 0 tap 0 fill 0 macro 0}
set count {cell 0 tap 0 fill 0 macro 0}
foreach inst [$slice getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight]}]
}
set core [$slice getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set with_taps [expr {100.0 * ([dict get $area cell] + [dict get $area tap] + [dict get $area macro]) / $core_area}]
set without_taps [expr {100.0 * ([dict get $area cell] + [dict get $area macro]) / $core_area}]
set with_fill [expr {100.0 * ([dict get $area cell] + [dict get $area tap] + [dict get $area macro] + [dict get $area fill]) / $core_area}]
puts [format "  core %.1f um2, cells %.1f um2 (%d), taps %.1f um2 (%d), macros %.1f um2 (%d), fill %.1f um2 (%d)" \
  [um2 $core_area] [um2 [dict get $area cell]] [dict get $count cell] [um2 [dict get $area tap]] [dict get $count tap] \
  [um2 [dict get $area macro]] [dict get $count macro] [um2 [dict get $area fill]] [dict get $count fill]]
puts [format "  without taps %.2f%%, with fill %.2f%%" $without_taps $with_fill]
set line [format "slice utilization %.2f%% (cells, taps and macros over the core), target 52%%, accepted 45 to 60%%" $with_taps]
if {$with_taps < 45.0 || $with_taps > 60.0} {
  fail $line
} else {
  pass $line
}

# Count SLVT cells at each level
puts "SLVT share (cells without fill and taps, by count)"
judge_flavours "slice $slice_master" [flavour_counts $slice]
judge_flavours "top [$top getName] own cells" [flavour_counts $top]

# Build the PLL halo
set halo 6000
set pll_box [$pll getBBox]
set keep_x1 [expr {[$pll_box xMin] - $halo}]
set keep_y1 [expr {[$pll_box yMin] - $halo}]
set keep_x2 [expr {[$pll_box xMax] + $halo}]
set keep_y2 [expr {[$pll_box yMax] + $halo}]
puts [format "PLL %s at (%.3f, %.3f), halo box (%.3f, %.3f) to (%.3f, %.3f)" [$pll getName] \
  [um [$pll_box xMin]] [um [$pll_box yMin]] [um $keep_x1] [um $keep_y1] [um $keep_x2] [um $keep_y2]]

proc in_halo {x1 y1 x2 y2} {
  global keep_x1 keep_y1 keep_x2 keep_y2
  return [expr {$x2 > $keep_x1 && $x1 < $keep_x2 && $y2 > $keep_y1 && $y1 < $keep_y2}]
}

# Look for cells in the halo
set intruders {}
foreach inst [$top getInsts] {
  if {$inst eq $pll} continue
  set box [$inst getBBox]
  if {[in_halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders [format "%s (%s) at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]]]
  }
}
if {[llength $intruders]} {
  foreach line [lrange $intruders 0 9] {
    puts "  in halo: $line"
  }
  fail "[llength $intruders] instance(s) in the PLL halo"
} else {
  pass "no instance in the PLL halo, of [llength [$top getInsts]]"
}

# Signal shapes below M7 over the PLL and its halo
# Routing layers M1 to M6 count, and cut layers whose upper metal is M7 or
# lower. A via shape is split into its metal and cut boxes.
proc low_layer {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [expr {[$layer getRoutingLevel] <= 6}]
  }
  if {[$layer getType] eq "CUT"} {
    set upper [$layer getUpperLayer]
    return [expr {$upper ne "NULL" && [$upper getRoutingLevel] <= 7}]
  }
  return 0
}

proc note_shape {net layer x1 y1 x2 y2} {
  global hits
  if {![low_layer $layer] || ![in_halo $x1 $y1 $x2 $y2]} return
  dict lappend hits [$net getName] [format "%s (%.3f, %.3f) to (%.3f, %.3f)" [$layer getName] \
    [um $x1] [um $y1] [um $x2] [um $y2]]
}

proc note_via {net via x y} {
  foreach box [$via getBoxes] {
    note_shape $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# Walk the segments and vias of a routed net
proc walk_paths {net wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  set shapes 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        note_via $net $via $x $y
      } else {
        note_shape $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  return $shapes
}

# Walk the router's patches of a net
# The path iterator skips RECT patches. Their offsets are read from the raw
# wire (opcode 14, then three operands) and their base point and layer from
# the decoder, which sees the patches in the same order.
proc walk_patches {net wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {![llength $offsets]} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  set patch 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $patch] dx1 dy1 dx2 dy2
      note_shape $net [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
      incr patch
    }
  }
  if {$patch != [llength $offsets]} {
    fail "net [$net getName]: decoder found $patch patches, the raw wire [llength $offsets]"
  }
  return $patch
}

# Walk the special wires of a signal net
proc walk_special {net} {
  set shapes 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        note_via $net $via $x $y
      } else {
        note_shape $net [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

puts "Signal routing below M7 over the PLL halo"
set pll_nets {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set pll_nets [$net getName] [[$iterm getMTerm] getName]
  }
}
set hits {}
set routed 0
set signal_nets 0
set shapes 0
set patches 0
foreach net [$top getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    incr shapes [walk_paths $net $wire]
    incr patches [walk_patches $net $wire]
  }
  incr shapes [walk_special $net]
}
puts "  $routed of $signal_nets signal nets routed, $shapes shapes and $patches patches read"
if {$routed == 0} {
  fail "no signal net of [$top getName] is routed, so routing over the PLL cannot be judged on $top_file"
} else {
  set own {}
  set others {}
  dict for {name boxes} $hits {
    if {[dict exists $pll_nets $name]} {
      dict set own $name $boxes
    } else {
      dict set others $name $boxes
    }
  }
  foreach {label found} [list "PLL pin net" $own "signal net" $others] {
    set count 0
    dict for {name boxes} $found {
      incr count [llength $boxes]
      foreach box [lrange $boxes 0 2] {
        puts "  $label $name: $box"
      }
    }
    set nets [dict size $found]
    if {$nets} {
      fail "$count shape(s) of $nets ${label}(s) below M7 over the PLL or its halo"
    } else {
      pass "no ${label} shape below M7 over the PLL or its halo"
    }
  }
}

# Clock-tree slew against SDC limits
# The slew at every clock-tree pin is measured here only where an SDC limits
# it. No SDC does so today, so the item does not apply and sign-off's own
# clocks check judges clock-pin slew at the typical corner.
puts "Clock-tree slew limits in the SDC files"
set sdc_files [lsort [concat [glob -nocomplain $root/flow/top/*.sdc] [glob -nocomplain $root/flow/slice/*.sdc]]]
if {[info exists ::env(SDC_FILES)]} { set sdc_files $::env(SDC_FILES) }
set limits {}
set general {}
if {![llength $sdc_files]} {
  fail "no SDC file found under $root/flow/top or $root/flow/slice"
}
set queue $sdc_files
set read {}
while {[llength $queue]} {
  set queue [lassign $queue file]
  if {$file in $read} continue
  lappend read $file
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
    continue
  }
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      # A file named by a variable of the same file, as cvf_top.sdc names
      # port_reference.tcl: the .tcl name in that variable's first 'set',
      # beside the file
      if {[regexp {^\$\{?(\w+)\}?$} $sourced -> variable]} {
        set resolved ""
        foreach candidate [split [exec cat $file] \n] {
          if {[regexp "^\\s*set\\s+$variable\\s.*\[^A-Za-z0-9_.-\](\[A-Za-z0-9_.-\]+\\.tcl)" $candidate -> name]} {
            set resolved [file join [file dirname $file] $name]
            break
          }
        }
        if {$resolved eq "" || ![file exists $resolved]} {
          fail "cannot resolve 'source $sourced' in $file"
          continue
        }
        set sourced $resolved
      }
      lappend queue $sourced
    }
    if {[regexp {^\s*#} $line] || ![regexp {set_max_transition} $line]} continue
    if {[regexp -- {-clock_path} $line]} {
      lappend limits "[file tail $file]:$number"
    } else {
      lappend general "[file tail $file]:$number"
    }
  }
  close $channel
}
puts "  read [llength $read] files: [lmap file $read {file tail $file}]"
if {[llength $general]} {
  puts "  set_max_transition without -clock_path at $general, judged by sign-off's electrical check"
}
if {[llength $limits]} {
  fail "clock-path slew is limited at $limits, and this script does not measure it per corner and mode"
} elseif {[llength $read]} {
  pass "no SDC limits clock-path slew (no set_max_transition -clock_path), so the per-corner clock slew item does not apply"
}

finish
