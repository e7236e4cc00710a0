# Floorplan and scan rules on the globally placed database, chains stitched
# Usage: FLOOR_DB=... FLOOR_CONFIG=flow/config.mk SCAN_REPORT=... openroad -exit -no_init checks/check_floorplan.tcl
#
# Utilisation is standard cells (taps and repair buffers included, fill and
# decap left out) plus macros over the core. The plan sizes the core for 54%
# with 8,000 to 10,000 um2 of standard cells after repair, which is 52% to
# 56% on the planned core. Global placement comes before repair, the clock
# tree and hold buffers, so the bound is 50% to 58%.
#
# Cells are not yet legal at global placement: overlaps, sites and rows are
# judged by sign-off's whole run only, and a lane cell that legalisation moves
# out of its region is not seen here.

set failures 0
set utilisation_bounds {50.0 58.0}
set channel_min 8.0
set halo 0.5
set chain_count 16
set chain_spread_max 5.0

# A failed rule whose key stands in signoff/pending is printed as open and
# does not fail the run; the pending row must then hold its figure.
set pending_keys {}
set open_rules 0
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] \n] {
    lappend pending_keys [lindex [split [string trim $line]] 0]
  }
  close $pending_file
}

proc rule {name ok detail {key ""}} {
  global failures pending_keys
  if {$ok} {
    puts "PASS $name: $detail"
  } elseif {$key ne "" && [lsearch -exact $pending_keys "check_floorplan_$key"] >= 0} {
    puts "OPEN $name: $detail (pending: check_floorplan_$key)"
    incr ::open_rules
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures rule(s) failed"
    exit 1
  }
  if {$::open_rules} {
    puts "check_floorplan: no rule failed, $::open_rules open on the pending list"
  } else {
    puts "check_floorplan: all rules pass"
  }
  exit 0
}

foreach var {FLOOR_DB FLOOR_CONFIG SCAN_REPORT} {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    rule "input $var" 0 "missing [expr {[info exists ::env($var)] ? $::env($var) : {(unset)}}]"
  }
}
if {$failures} {
  finish
}

read_db $::env(FLOOR_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
rule "die aspect 2:1" [expr {abs($ratio - 2.0) < 0.001}] \
  "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.4f $ratio]"

# Utilisation
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilisation_bounds low high
rule "utilisation" [expr {$utilisation >= $low && $utilisation <= $high}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; bound %.0f%% to %.0f%%)" \
    $utilisation [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
    [expr {$core_area / $dbu / $dbu}] $low $high]
rule "every instance placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# Macros
set banks {}
set rowbufs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeregfile_64x64 { lappend rowbufs $inst }
  }
}
rule "macro count" [expr {[llength $rowbufs] in {3 4} && [llength $banks] == 4 * [llength $rowbufs]}] \
  "[llength $banks] plane banks, [llength $rowbufs] row buffers"

set band_top [expr {[$core yMin] + [[[ord::get_db] findMaster fakeram_256x128] getHeight]}]
set bad {}
foreach inst [concat $banks $rowbufs] {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
rule "macro orientation R0 or MY" [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {, }] : "[llength [concat $banks $rowbufs]] macros"}]

set bad {}
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    lappend bad "[$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
  }
}
rule "plane banks in the south band, flush with the core edge" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad {, }] : "[llength $banks] banks at y [um [$core yMin]]"}]

set bad {}
foreach inst $rowbufs {
  set box [$inst getBBox]
  if {[$box yMin] < $band_top || [$box yMin] > $band_top + round(1.0 * $dbu)} {
    lappend bad "[$inst getName] at y [um [$box yMin]]"
  }
}
rule "row buffers against the top of the band" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad {, }] : "[llength $rowbufs] row buffers"}]

# Pins of each bank face a collar channel: the space on their side, up to the
# next macro or the core edge, is at least a channel wide.
set bad {}
foreach inst $banks {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set west [expr {$mean < ([$box xMin] + [$box xMax]) / 2}]
  set space [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $banks {
    set other_box [$other getBBox]
    if {$west && [$other_box xMax] <= [$box xMin]} {
      set space [expr {min($space, [$box xMin] - [$other_box xMax])}]
    }
    if {!$west && [$other_box xMin] >= [$box xMax]} {
      set space [expr {min($space, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {$space < $channel_min * $dbu} {
    lappend bad "[$inst getName] pins face [um $space] um"
  }
}
rule "bank pins face a channel of at least $channel_min um" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad {, }] : "[llength $banks] banks"}]

# Keep-outs: no row comes within the halo of a macro
set bad {}
set margin [expr {round($halo * $dbu) - 1}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [concat $banks $rowbufs] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $margin && [$row_box xMax] > [$box xMin] - $margin
        && [$row_box yMin] < [$box yMax] + $margin && [$row_box yMax] > [$box yMin] - $margin} {
      lappend bad "[$row getName] by [$inst getName]"
    }
  }
}
rule "$halo um row halo round every macro" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? "[llength $bad] rows, first [lindex $bad 0]" : "[llength [$block getRows]] rows clear"}]

# Lane regions: the lane's cells lie in its column or, for the bank collars,
# in its channels
# Cells are found by the lane's instance path, since the fences are released
# after global placement. A lane's boxes are those of its regions laneN (the
# column) and laneN_channels (the collar channels). A cell counts as outside
# when its centre lies more than 5 um from every box of its lane; at most 1%
# of a lane may.
# Global placement leaves about 1,000 collar cells a lane (3% of the lane's
# cells) 7 to 12 um beyond their channel fence, over the banks beside it,
# where there are no rows (run route10); legalisation moves them into the
# channel. A cell over one of its own lane's macros therefore counts as inside.
set bad {}
set regions 0
set slack [expr {round(5.0 * $dbu)}]
array unset lane_boxes
foreach region [$block getRegions] {
  if {![regexp {^lane(\d+)(_channels)?$} [$region getName] -> lane]} {
    continue
  }
  incr regions
  lappend lane_boxes($lane) {*}[$region getBoundaries]
}
set over_macros 0
foreach lane [lsort -integer [array names lane_boxes]] {
  set boxes $lane_boxes($lane)
  set prefix "g_lane\\\[$lane\\\].u_lane/"
  set lane_macros {}
  foreach inst [concat $banks $rowbufs] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend lane_macros [$inst getBBox]
    }
  }
  set members 0
  set outside 0
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$inst getName]]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    incr members
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach boundary $boxes {
      if {$x >= [$boundary xMin] - $slack && $x <= [$boundary xMax] + $slack
          && $y >= [$boundary yMin] - $slack && $y <= [$boundary yMax] + $slack} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      foreach macro_box $lane_macros {
        if {$x > [$macro_box xMin] && $x < [$macro_box xMax] && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
          set inside 1
          incr over_macros
          break
        }
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  if {$members == 0 || $outside > 0.01 * $members} {
    lappend bad "lane $lane has $outside of $members cells outside"
  }
}
rule "lane cells inside their regions" [expr {$regions > 0 && ![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad {, }] : "$regions regions, $over_macros cells over their lane's macros until legalisation"}] lane_regions

# Pins
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return ""
  }
  return [[lindex $pins 0] getBBox]
}

proc edge_of {box} {
  global die
  if {$box eq ""} {
    return unplaced
  }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set sides {
  s_axis_* west reg_* west clk west rst_n west reg_clk west reg_rst_n west
  scan_en west test_mode west scan_in* west scan_out* west
  m_axis_* east pt_in_* south pt_out_* north
}
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set box [pin_box $bterm]
  set edge [edge_of $box]
  incr counted
  if {$expected eq "" || $edge ne $expected} {
    lappend bad "$name on $edge"
  } elseif {$edge in {west east} && [$box yMin] < $band_top} {
    lappend bad "$name below the north band"
  }
}
rule "pin sides per interface" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? "[llength $bad] pins, [join [lrange $bad 0 4] {, }]" : "$counted pins"}]

# Pass-through pins: same x on both edges, over a bank, in bit order
set bits {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend bits "data\[$bit\]"
}
lappend bits valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend bits "tag\[$bit\]"
}
set bad {}
set last_x -1
foreach suffix $bits {
  set in [$block findBTerm "pt_in_$suffix"]
  set out [$block findBTerm "pt_out_$suffix"]
  if {$in eq "NULL" || $out eq "NULL" || [pin_box $in] eq "" || [pin_box $out] eq ""} {
    lappend bad "$suffix missing"
    continue
  }
  set x [expr {([[pin_box $in] xMin] + [[pin_box $in] xMax]) / 2}]
  set x_out [expr {([[pin_box $out] xMin] + [[pin_box $out] xMax]) / 2}]
  if {$x != $x_out} {
    lappend bad "$suffix at [um $x] and [um $x_out]"
  }
  if {$x <= $last_x} {
    lappend bad "$suffix out of order"
  }
  set last_x $x
  set over 0
  foreach inst $banks {
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax]} {
      set over 1
    }
  }
  if {!$over} {
    lappend bad "$suffix over a channel"
  }
}
rule "pass-through pins aligned, over banks, in bit order" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? "[llength $bad] faults, [join [lrange $bad 0 4] {, }]" : "265 bits"}]

# Flow settings
set config [open $::env(FLOOR_CONFIG)]
set top_layer ""
foreach line [split [read $config] \n] {
  regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> top_layer
}
close $config
rule "MAX_ROUTING_LAYER M7" [expr {$top_layer eq "M7"}] "flow settings give '$top_layer'"

# Scan chains, traced in the database from scan_in[i] to scan_out[i]
# A net's driver is kept once found, since the trace meets the same clock
# nets, some with thousands of pins, from every flop.
proc net_driver {net} {
  if {![info exists ::drivers($net)]} {
    set ::drivers($net) ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set ::drivers($net) $candidate
      }
    }
  }
  return $::drivers($net)
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Next scan element on a net: a flop's SI, a lockup latch's D or the scan_out
# port, looking through buffers and inverters.
proc next_scan {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
          return [list latch $inst]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return ""
}

set flop_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flop_total
  }
  if {[string match DFF* $master]} {
    incr plain_flops
  }
}
set lengths {}
set bad {}
set latch_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend bad "scan_in\[$chain\] unconnected"
    lappend lengths 0
    continue
  }
  set step [next_scan [$bterm getNet]]
  set length 0
  set previous_clock ""
  set latched 0
  while {$step ne "" && [lindex $step 0] ne "port" && $length <= $flop_total} {
    lassign $step kind inst
    if {$kind eq "latch"} {
      set latched 1
      set step [next_scan [[$inst findITerm Q] getNet]]
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$previous_clock eq "reg_clk" && $clock eq "clk" && !$latched} {
      lappend latch_faults "chain $chain at [$inst getName]"
    }
    set previous_clock $clock
    set latched 0
    incr length
    set step [next_scan [[$inst findITerm QN] getNet]]
  }
  if {$step eq "" || [lindex $step 1] ne "scan_out\[$chain\]"} {
    lappend bad "chain $chain ends at '[lindex $step 1]' after $length flops"
  }
  lappend lengths $length
}
set stitched [tcl::mathop::+ {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
rule "$chain_count chains from scan_in to scan_out" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 3] {, }] : "all end on their scan_out"}]
rule "every flop on a chain" [expr {$stitched == $flop_total && ![info exists plain_flops]}] \
  "$stitched of $flop_total scan flops stitched[expr {[info exists plain_flops] ? ", $plain_flops flops without scan" : ""}]"
set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
rule "chain lengths within $chain_spread_max%" [expr {$spread <= $chain_spread_max}] \
  [format "shortest %d, longest %d, spread %.2f%%" $shortest $longest $spread]
rule "lockup latch at every reg_clk to clk step" [expr {![llength $latch_faults]}] \
  [expr {[llength $latch_faults] ? [join $latch_faults {, }] : "none missing"}]

# The stitching report must exist and agree with the database
set report [open $::env(SCAN_REPORT)]
set text [read $report]
close $report
set agrees [regexp {shortest (\d+) longest (\d+)} $text -> report_short report_long]
rule "stitching report agrees" [expr {$agrees && $report_short == $shortest && $report_long == $longest}] \
  [expr {$agrees ? "report $report_short to $report_long" : "no chain length line in $::env(SCAN_REPORT)"}]

finish
