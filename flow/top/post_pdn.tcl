# Top power grid after pdngen

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::pll_box [[$block findInst u_pll] getBBox]

# Split the PLL grid's via stacks
# pdngen joins each of the PLL's M5 supply pins to the M7 strap over it
# with one via stack the height of the pin, whose M6 landing, 29.5 um tall,
# breaks the deck's 640 nm limit on M6's vertical width (M6.W.2), and it
# has no option for a stack of several short vias. Each stack is replaced
# by short stacks of six cut rows at a 1.2 um pitch, each
# with one M6 rectangle over both vias' M6 enclosures, so that M6 neither
# bends nor grows taller than 454 nm there.
set m6 [[ord::get_db_tech] findLayer M6]
proc inside_pll {box} {
  global pll_box
  return [expr {[$box xMin] >= [$pll_box xMin] && [$box xMax] <= [$pll_box xMax]
                && [$box yMin] >= [$pll_box yMin] && [$box yMax] <= [$pll_box yMax]}]
}
proc short_via {via rows} {
  set block [ord::get_db_block]
  set name "[$via getName]_r$rows"
  set short [$block findVia $name]
  if {$short ne "NULL"} {
    return $short
  }
  set params [$via getViaParams]
  $params setNumCutRows $rows
  set short [odb::dbVia_create $block $name]
  $short setViaParams $params
  if {[$via getViaGenerateRule] ne "NULL"} {
    $short setViaGenerateRule [$via getViaGenerateRule]
  }
  return $short
}
proc via_m6_box {via} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  utl::error FLW 947 "Via [$via getName] has no M6 shape."
}
set stack_rows 6
set stack_pitch [expr {round(1.2 * $dbu)}]
set split_columns 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    set columns [dict create]
    foreach box [$swire getWires] {
      if {![inside_pll $box] || [$box yMax] - [$box yMin] <= round(0.64 * $dbu)} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set params [$via getViaParams]
        set layers "[[$params getBottomLayer] getName]/[[$params getTopLayer] getName]"
        if {$layers ni {M5/M6 M6/M7}} continue
        dict set columns $x $layers [list $box $via]
      } elseif {[$box getTechLayer] eq $m6} {
        dict set columns $x fill $box
      }
    }
    dict for {x parts} $columns {
      if {![dict exists $parts M5/M6] || ![dict exists $parts M6/M7]} {
        utl::error FLW 948 "A tall $supply shape over the PLL at x = [expr {$x / double($dbu)}] um is not part of an M5-M7 stack."
      }
      lassign [dict get $parts M5/M6] low_box low_via
      lassign [dict get $parts M6/M7] high_box high_via
      set y_min [$low_box yMin]
      set y_max [$low_box yMax]
      set low_short [short_via $low_via $stack_rows]
      set high_short [short_via $high_via $stack_rows]
      lassign [via_m6_box $low_short] lx1 ly1 lx2 ly2
      lassign [via_m6_box $high_short] hx1 hy1 hx2 hy2
      set rx1 [expr {min($lx1, $hx1)}]
      set rx2 [expr {max($lx2, $hx2)}]
      set ry1 [expr {min($ly1, $hy1)}]
      set ry2 [expr {max($ly2, $hy2)}]
      odb::dbSBox_destroy $low_box
      odb::dbSBox_destroy $high_box
      if {[dict exists $parts fill]} {
        odb::dbSBox_destroy [dict get $parts fill]
      }
      set stacks 0
      for {set y [expr {$y_min + $stack_pitch / 2}]} {$y + $stack_pitch / 2 <= $y_max} {incr y $stack_pitch} {
        odb::dbSBox_create $swire $low_short $x $y STRIPE
        odb::dbSBox_create $swire $high_short $x $y STRIPE
        odb::dbSBox_create $swire $m6 [expr {$x + $rx1}] [expr {$y + $ry1}] [expr {$x + $rx2}] [expr {$y + $ry2}] DRCFILL
        incr stacks
      }
      puts [format "Split the %s stack over the PLL at x = %.3f um into %d stacks of %d cut rows" \
        $supply [expr {$x / double($dbu)}] $stacks $stack_rows]
      incr split_columns
    }
  }
}
if {$split_columns != 4} {
  utl::error FLW 949 "Split $split_columns via stacks over the PLL, not its 4 supply columns."
}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[inside_pll $box] && ![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMax] - [$box yMin] > round(0.64 * $dbu)} {
        utl::error FLW 950 "An M6 shape over the PLL is still taller than 640 nm."
      }
    }
  }
}

# Close the strap columns that the PLL's edges cut
# The straps at the PLL's east and west edges stand partly beside it, stop
# at its halo and leave their columns in the halo's strips open on M7 from
# end to end. A broadcast trunk that passes the PLL there meets a strap end
# on its way down, as the straps that stopped at the halo did before they
# ran on through it. A routing blockage over each such column closes it.
set halo [expr {round(6.0 * $dbu)}]
set keep_y1 [expr {[$::pll_box yMin] - $halo}]
set keep_y2 [expr {[$::pll_box yMax] + $halo}]
set m7 [[ord::get_db_tech] findLayer M7]
set reach [expr {round(1.0 * $dbu)}]
set closed 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      if {[$box yMax] > $keep_y1 || [$box yMax] < $keep_y1 - $reach} continue
      foreach edge [list [$::pll_box xMin] [$::pll_box xMax]] {
        if {[$box xMin] >= $edge || [$box xMax] <= $edge} continue
        if {$edge == [$::pll_box xMin]} {
          set x1 [$box xMin]
          set x2 $edge
        } else {
          set x1 $edge
          set x2 [$box xMax]
        }
        odb::dbObstruction_create $block $m7 $x1 [$box yMax] $x2 [expr {$keep_y2 + $reach}]
        puts [format "Closed the %s strap column at x = %.3f to %.3f um beside the PLL on M7" \
          $supply [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
        incr closed
      }
    }
  }
}
if {$closed != 2} {
  utl::error FLW 951 "Closed $closed strap columns at the PLL's edges, not 2."
}
