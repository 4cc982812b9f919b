# Top scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock domain of a flop
# Walk back from its clock pin through clock gates to the root net of the
# fusion or the ring clock mux.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set name [$net getName]
    if {$name in {clk_fuse_root clk_ring_root}} {
      return $name
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  utl::error FLW 930 "Cannot trace the clock of [$inst getName] to a clock mux."
}

# Sort flops into columns 10 um wide, up and down, west to east
proc snake {members} {
  set column_width [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]]
  return [lmap item $keyed {lindex $item 3}]
}

# Collect the top's scan flops by domain
set ring {}
set fusion {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[clock_root $inst] eq "clk_ring_root"} {
    lappend ring $inst
  } else {
    lappend fusion $inst
  }
}
puts "Top scan flops: [llength $ring] ring, [llength $fusion] fusion"

# Find the slices' chain inputs
set slice_inputs {}
for {set chain 0} {1} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} break
  set slice [$block findInst "u_slice_[expr {$chain / 2}]"]
  if {$slice eq "NULL"} {
    utl::error FLW 931 "No slice for chain $chain."
  }
  lappend slice_inputs [$slice findITerm "scan_in\[[expr {$chain % 2}]\]"]
}
set chains [llength $slice_inputs]
if {$chains != 16 || [llength $ring] + [llength $fusion] == 0} {
  utl::error FLW 932 "Expected 16 chains and some top flops, found $chains chains."
}

# Put a lockup latch after a ring flop
# In shift mode the ring tree is much shorter than the fusion tree, so a
# link from a ring flop into a slice would miss hold by most of the
# difference. A latch on the ring flop's clock, open while it is low, holds
# the link for half a shift cycle.
proc lockup {chain ring_flop source} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect [[$ring_flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$ring_flop getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

# Split each domain into one segment per chain
proc segments {members chains} {
  set length [expr {([llength $members] + $chains - 1) / $chains}]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend result [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  }
  return $result
}
set fusion_segments [segments [snake $fusion] $chains]
set ring_segments [segments [snake $ring] $chains]
set latches 0

# Link each chain between the slice input's driver and the slice
# A chain runs from its scan_in port through fusion flops, then ring flops
# and a lockup latch, into its slice. The ports, timed on the fusion clock,
# then never feed a ring flop, and a link from fusion into ring is safe in
# shift mode because the ring flops are clocked earlier. The port's net,
# already buffered at the port, feeds the first top flop. SDFH has only QN,
# so every top link inverts.
for {set chain 0} {$chain < $chains} {incr chain} {
  set fusion_members [lindex $fusion_segments $chain]
  set ring_members [lindex $ring_segments $chain]
  set slice_input [lindex $slice_inputs $chain]
  set source [$slice_input getNet]
  if {$source eq "NULL"} {
    utl::error FLW 933 "[$slice_input getName] has no net."
  }
  $slice_input disconnect

  foreach inst [concat $fusion_members $ring_members] {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $source
    }
  }
  if {[llength $ring_members]} {
    set source [lockup $chain [lindex $ring_members end] $source]
    incr latches
  }

  $slice_input connect $source
  puts "Scan chain $chain: [llength $fusion_members] fusion and [llength $ring_members] ring flops into [[$slice_input getInst] getName]"
}
puts "Lockup latches: $latches"
