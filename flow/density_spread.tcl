# Spread the cells where placement left them packed, before global routing
#
# Global placement stops at a 10% overflow, and the rest of it gathers where
# many nets pull cells against an edge: the neighbor fetch beside each row
# buffer's pin edge, where the four banks' and the row buffer's read data
# meet, and the collars against their fence's edge beside the middle banks'
# pins. Clearing the strips in front of the pin edges (pin_edge_keepout.tcl)
# then packs those cells tighter still. In run grt13's database 91 bins of
# 5 x 5 um held cells over 85% of their area, with 53,000 pins among them,
# and the detailed router's markers of run route9 gathered there.
#
# ::density_spread bins the rows' area into SPREAD_BIN um squares (4.0) and
# counts the standard cells' area in each (fixed cells too). In each round
# (at most SPREAD_ROUNDS, 6) every movable cell whose centre lies in a bin
# above SPREAD_DENSITY (0.75) and inside a region named by SPREAD_REGIONS
# (a glob, "*_channels": the collar channels) gets a padding of SPREAD_PAD
# sites (8) on each side, and the design is legalised; a padding once given
# stays until the last round, so a patch spreads outward round by round, and
# all padding is taken off at the end.
#
# Only the channels are spread: they hold about 10% of their rows' area in
# cells, so the collars have room. Spreading the lane columns too (run
# grt14: every region, 2 sites, 37,626 cells padded) made global routing
# end with 53 overflows after 30 iterations, its congestion reports
# gathered around the row buffers, and 26% more wire, against no overflow
# after 13 iterations without it (grt13). On run cts13's database (run grt15) the channels' spread padded
# 3,537 collar cells in three rounds.
#
# Arguments: the block and the zones to keep clear while legalising (list of
# {name x0 y0 x1 y1} in database units; hard blockages stand there during
# the legalisation, as in pin_edge_keepout.tcl).

proc ::density_bins {block bin_dbu} {
  # capacity: row area in each bin; area: standard cells' area in each bin
  set cap [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set bx [expr {[$box xMin] / $bin_dbu}]} {$bx * $bin_dbu < [$box xMax]} {incr bx} {
      set ox0 [expr {max([$box xMin], $bx * $bin_dbu)}]
      set ox1 [expr {min([$box xMax], ($bx + 1) * $bin_dbu)}]
      for {set by [expr {$y0 / $bin_dbu}]} {$by * $bin_dbu < $y1} {incr by} {
        set oy0 [expr {max($y0, $by * $bin_dbu)}]
        set oy1 [expr {min($y1, ($by + 1) * $bin_dbu)}]
        if {$ox1 > $ox0 && $oy1 > $oy0} {
          dict incr cap "$bx,$by" [expr {wide($ox1 - $ox0) * ($oy1 - $oy0)}]
        }
      }
    }
  }
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin_dbu}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin_dbu}]"
    dict incr area $key [expr {wide([$master getWidth]) * [$master getHeight]}]
  }
  set density [dict create]
  dict for {key c} $cap {
    set a [expr {[dict exists $area $key] ? [dict get $area $key] : 0}]
    dict set density $key [expr {double($a) / $c}]
  }
  return $density
}

proc ::density_in_boxes {inst boxes} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc ::density_report {tag density limit} {
  set over 0
  set worst 0.0
  dict for {key d} $density {
    if {$d > $limit} {
      incr over
    }
    set worst [expr {max($worst, $d)}]
  }
  puts [format "density_spread: %s: %d of %d bins above %.2f, densest %.3f" \
    $tag $over [dict size $density] $limit $worst]
}

proc ::density_spread {block zones} {
  set dbu [$block getDbUnitsPerMicron]
  set bin_um [expr {[info exists ::env(SPREAD_BIN)] ? $::env(SPREAD_BIN) : 4.0}]
  set limit [expr {[info exists ::env(SPREAD_DENSITY)] ? $::env(SPREAD_DENSITY) : 0.75}]
  set pad [expr {[info exists ::env(SPREAD_PAD)] ? $::env(SPREAD_PAD) : 8}]
  set bin [expr {round($bin_um * $dbu)}]

  set rounds [expr {[info exists ::env(SPREAD_ROUNDS)] ? $::env(SPREAD_ROUNDS) : 6}]
  # Only cells inside the regions whose names match SPREAD_REGIONS (a glob;
  # by default the collar channels). The regions' boxes are read from the
  # database: group membership does not survive global placement's write.
  set pattern [expr {[info exists ::env(SPREAD_REGIONS)] ? $::env(SPREAD_REGIONS) : "*_channels"}]
  set boxes {}
  foreach region [$block getRegions] {
    if {[string match $pattern [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts "density_spread: cells in [llength $boxes] boxes of the regions '$pattern', in bins above $limit"

  set density [::density_bins $block $bin]
  ::density_report before $density $limit

  set blockages {}
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  # Each round pads the movable cells of the bins still above the limit
  # (padding, once given, stays until the end) and legalises; the cells
  # that legalisation pushes into the bins around are padded in the next
  # round, so the packed patch spreads outward round by round.
  set padded [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set new 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $padded [$inst getName]]} {
        continue
      }
      if {![::density_in_boxes $inst $boxes]} {
        continue
      }
      set box [$inst getBBox]
      set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
      if {[dict exists $density $key] && [dict get $density $key] > $limit} {
        dpl::set_padding_inst $inst $pad $pad
        dict set padded [$inst getName] $inst
        incr new
      }
    }
    puts "density_spread: round $round: $new more cells padded by $pad sites a side, [dict size $padded] in all"
    if {!$new} {
      break
    }
    detailed_placement
    set density [::density_bins $block $bin]
    ::density_report "after round $round" $density $limit
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  dict for {name inst} $padded {
    dpl::set_padding_inst $inst 0 0
  }
  check_placement -verbose
}
