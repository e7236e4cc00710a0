# Clear the grid's rail vias in front of the macro pin edges, before detailed routing
#
# The macros' signal pins sit on M4 along one edge (the west edge in R0, the
# east edge in MY) and are reached only by M4 wires from the channel or the
# north band. Where a core M5 strap pair runs within a few um of that edge,
# its via stacks down to the M2 rails put M3 and M4 pads in every other row,
# 0.54 um apart, and the router finds no way past them to some pins: run
# route6's first detailed route stopped with DRT-0255 on pins of lane 1's
# bank 2 and lane 2's bank 1 (straps 0.7 to 0.9 um from the edge) and of lane
# 0's row buffer (2.1 um).
#
# This removes the M2-M5 via stacks (VIA23, VIA34, VIA45) of the supply nets
# that lie within PIN_EDGE_CLEAR um of a macro's pin edge, over the macro's
# height. The straps stay, and every rail keeps the vias of the other straps
# along it: a collar channel is 27.3 um wide and its rails cross four or five
# strap pairs, of which at most one at each edge is cleared.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clear [expr {round([expr {[info exists ::env(PIN_EDGE_CLEAR)] ? $::env(PIN_EDGE_CLEAR) : 2.8}] * $dbu)}]
set cut_layers {V2 V3 V4}

# Pin edge of each macro from its signal pins
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && $east} {
    error "pin_edge_clear: [$inst getName] has pins on both edges ($west west, $east east)"
  }
  if {$west} {
    lappend zones [list [$inst getName] [expr {[$box xMin] - $clear}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$east} {
    lappend zones [list [$inst getName] [$box xMax] [$box yMin] [expr {[$box xMax] + $clear}] [$box yMax]]
  }
}

# Via stacks of the supply nets in those zones
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set doomed {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set cut ""
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          set cut [$layer getName]
        }
      }
      if {$cut ni $cut_layers} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend doomed $sbox
          break
        }
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts [format "pin_edge_clear: %d grid vias removed within %.2f um of %d macro pin edges" \
  $removed [expr {$clear / double($dbu)}] [llength $zones]]
