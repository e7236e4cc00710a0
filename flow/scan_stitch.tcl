# Scan chains by location
# Sixteen chains from scan_in[i] to scan_out[i]. The flops are cut into
# sixteen bands by height with equal counts; each chain runs east along the
# lower half of its band and back west along the upper half, so both ends sit
# near the test pins on the west edge. Within a chain the reg_clk flops come
# first, and one DLLx1 lockup latch, clocked by reg_clk, hands over to the clk
# flops: it is shut while reg_clk is high, which holds the bit for half a cycle.
# A synchroniser's first stage is stitched directly ahead of its second stage
# and never starts or ends a chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

proc ::scan_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Drivers are kept per net for the searches before stitching, which reach the
# same clock, reset and enable nets, some with thousands of pins, from every
# flop. Stitching changes connections, so it looks drivers up afresh.
proc ::scan_net_driver {net} {
  if {![info exists ::scan_drivers($net)]} {
    set ::scan_drivers($net) [scan_driver $net]
  }
  return $::scan_drivers($net)
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc ::scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_net_driver $net]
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

# What lies behind a net: its ports, and either the flop that drives it or
# the input nets of the cell that does
proc ::scan_fanin {net} {
  if {![info exists ::scan_fanins($net)]} {
    set ports [lmap bterm [$net getBTerms] {list port [$bterm getName]}]
    set flop ""
    set inputs {}
    set driver [scan_net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[$inst findITerm SI] ne "NULL"} {
        set flop $inst
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set ::scan_fanins($net) [list $ports $flop $inputs]
  }
  return $::scan_fanins($net)
}

# Flops and ports within a few cells behind a flop's D pin
proc ::scan_sources {flop depth} {
  set found {}
  set frontier [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next_frontier {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      lassign [scan_fanin $net] ports source inputs
      lappend found {*}$ports
      if {$source ne ""} {
        lappend found [list flop $source]
      }
      lappend next_frontier {*}$inputs
    }
    set frontier $next_frontier
  }
  return $found
}

# Flops whose D pin a flop's output reaches within a few cells
proc ::scan_loads {flop depth} {
  set found {}
  set frontier [list [[$flop findITerm QN] getNet]]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$inst findITerm SI] ne "NULL"} {
          if {$pin eq "D"} {
            lappend found $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_frontier [$output getNet]
          }
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend found port
      }
    }
    set frontier $next_frontier
  }
  return [lsort -unique $found]
}

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_add_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    lappend flops $inst
    set domain($inst) [scan_clock_port [$inst findITerm CLK]]
  }
}

# Synchroniser pairs
# A first stage samples another clock or an asynchronous reset pin, and feeds
# exactly one flop, its second stage, through at most two cells.
array set second_of {}
array set is_second {}
foreach flop $flops {
  set foreign 0
  foreach source [scan_sources $flop 3] {
    lassign $source kind object
    if {$kind eq "port" && $object in {rst_n reg_rst_n}} {
      set foreign 1
    }
    if {$kind eq "flop" && $domain($object) ne $domain($flop)} {
      set foreign 1
    }
  }
  if {!$foreign} {
    continue
  }
  set loads [scan_loads $flop 2]
  if {[llength $loads] == 1 && $loads ne "port" && $domain($loads) eq $domain($flop)} {
    set second_of($flop) $loads
    set is_second($loads) 1
  }
}

# Units to order: single flops, or a first stage with the stages behind it
set units {}
foreach flop $flops {
  if {[info exists is_second($flop)]} {
    continue
  }
  set members [list $flop]
  while {[info exists second_of([lindex $members end])] && [llength $members] < 8} {
    lappend members $second_of([lindex $members end])
  }
  foreach member $members {
    set covered($member) 1
  }
  lassign [scan_centre [lindex $members end]] x y
  lappend units [list $x $y $domain($flop) $members]
}

# Flops that only the pairing reaches, such as two stages that feed each
# other, go on as single units.
foreach flop $flops {
  if {![info exists covered($flop)]} {
    set covered($flop) 1
    lassign [scan_centre $flop] x y
    lappend units [list $x $y $domain($flop) [list $flop]]
  }
}

# Bands of equal flop counts, from south to north
set units [lsort -integer -index 1 [lsort -integer -index 0 $units]]
set total [llength $flops]
set chains {}
set current {}
set count 0
set chain 0
foreach unit $units {
  lappend current $unit
  incr count [llength [lindex $unit 3]]
  if {$chain < $chain_count - 1 && $count >= round(($chain + 1) * $total / double($chain_count))} {
    lappend chains $current
    set current {}
    incr chain
  }
}
lappend chains $current

# Order inside each chain
set ordered {}
foreach members $chains {
  set heights [lsort -integer [lmap unit $members {lindex $unit 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set lower {}
  set upper {}
  foreach unit $members {
    if {[lindex $unit 1] < $middle} {
      lappend lower $unit
    } else {
      lappend upper $unit
    }
  }
  set path [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]]
  set path [concat \
    [lmap unit $path {if {[lindex $unit 2] eq "reg_clk"} { set unit } else { continue }}] \
    [lmap unit $path {if {[lindex $unit 2] ne "reg_clk"} { set unit } else { continue }}]]
  if {[llength [lindex $path 0 3]] > 1} {
    for {set index 1} {$index < [llength $path]} {incr index} {
      if {[llength [lindex $path $index 3]] == 1} {
        set first [lindex $path 0]
        lset path 0 [lindex $path $index]
        lset path $index $first
        break
      }
    }
  }
  lappend ordered $path
}

# Stitching
set report {}
set order_lines {}
set lengths {}
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set path [lindex $ordered $chain]
  set sequence {}
  foreach unit $path {
    foreach flop [lindex $unit 3] {
      lappend sequence $flop
    }
  }

  # Scan input buffer, next to the pin
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $in_net
  }
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set buffer [scan_add_cell $block $buffer_master "scan_in_buffer_$chain" [$core xMin] [$pin_box yMin]]
  [$buffer findITerm A] connect $in_net
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous_net
  set previous ""
  set latch_name "none"

  foreach flop $sequence {
    if {$previous ne "" && $domain($previous) eq "reg_clk" && $domain($flop) ne "reg_clk"} {
      lassign [scan_centre $flop] x y
      set latch_name "scan_lockup_$chain"
      set latch [scan_add_cell $block $latch_master $latch_name $x $y]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $previous_net
      incr latch_count
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous $flop
    set previous_net [[$flop findITerm QN] getNet]
  }

  # Scan output: the RTL's tie cell gives way to a buffer from the last flop
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver [scan_driver $out_net]
  while {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set out_net [[[$driver getInst] findITerm A] getNet]
    set driver [scan_driver $out_net]
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
  }
  lassign [scan_centre $previous] x y
  set buffer [scan_add_cell $block $buffer_master "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  lappend lengths [llength $sequence]
  set domains [lsort -unique [lmap flop $sequence {set domain($flop)}]]
  lappend report [format "chain %2d  %5d flops  clocks %-12s  lockup %s  first %s  last %s" \
    $chain [llength $sequence] [join $domains ,] $latch_name \
    [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
  set position 0
  foreach flop $sequence {
    lappend order_lines "$chain $position [$flop getName]"
    incr position
  }
}

# Report
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
set pairs [array size second_of]
set summary [list \
  "scan chains: $chain_count" \
  "scan flops: $total" \
  "synchroniser pairs kept together: $pairs" \
  "lockup latches: $latch_count" \
  [format "chain length: shortest %d longest %d spread %.2f%%" $shortest $longest $spread]]
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join [concat $summary $report] \n]
close $file
set file [open $::env(RESULTS_DIR)/scan_chain_order.txt w]
puts $file "# chain position instance; every SDFHx1 inverts (QN), lockup latches and buffers do not"
puts $file [join $order_lines \n]
close $file
puts [join $summary \n]

# Release the lane fences
# The fences have pulled each lane into its column during global placement.
# Clock tree and repair buffers join no group, and the detailed placer keeps
# every cell outside a group out of its region, so the groups are removed
# here. The regions stay, as open ones, as the record of the columns that the
# floorplan check holds the lanes to.
set released 0
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  incr released [llength [$group getInsts]]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    $region setRegionType INCLUSIVE
  }
}
puts "scan_stitch: $released cells released from the lane fences"

# Partial blockages serve global placement only (the floorplan of run place10
# held its channels with them; the current one sets none).
set blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr blockages
  }
}
puts "scan_stitch: $blockages channel blockages removed"
