# Lane clock padding after the clock tree
# Sourced by cts_post.tcl with the tree built, the constraints read with
# ::clock_tree_built set and placement parasitics estimated.
#
# The tree builder puts the lane clock gates (ICGs) on a short tree of their
# own and balances the ungated registers of the demux, merge, bridge, register
# file and pass-through band against nothing but themselves. On run cts5 the
# port registers came out up to 124 ps behind the mean register arrival at SS,
# 246 of 839 beyond 50 ps (runs/cts3.rst). The lanes hold nearly every
# register, so the mean is theirs: this step delays each lane's clock gate
# input by a chain of buffers until the lane's mean register arrival meets the
# mean of the port registers. The macros hang on the gated nets (cts_post.tcl),
# so they move with their lane.
#
# Port registers are found as checks/port_skew.tcl finds them: the first flop
# behind an input and the last ahead of an output, scan_en and test_mode left
# out. Arrivals are the mean of early and late at the loaded corners' worst.

namespace eval ::clock_balance {
  variable buffer_master BUFx4f_ASAP7_75t_L
}

proc ::clock_balance::arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Clock pins of the edge-triggered registers of clock clk, by instance name
proc ::clock_balance::register_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
      continue
    }
    dict set pins [get_full_name $cell] $pin
  }
  return $pins
}

proc ::clock_balance::port_registers {pins} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk reg_clk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set found {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [[$end vertex] pin]]
    if {$cell ne "" && [dict exists $pins [get_full_name $cell]]} {
      dict set found [get_full_name $cell] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [lindex [[$end path] pins] 0]]
    if {$cell ne "" && [dict exists $pins [get_full_name $cell]]} {
      dict set found [get_full_name $cell] 1
    }
  }
  return [dict keys $found]
}

proc ::clock_balance::mean {pins names} {
  set sum 0.0
  set count 0
  foreach name $names {
    set value [arrival [dict get $pins $name]]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_balance: no arrival among [llength $names] registers"
  }
  return [expr {$sum / $count}]
}

# Put one buffer between the net that feeds the gate's CLK pin and the pin
proc ::clock_balance::pad_gate {gate index} {
  variable buffer_master
  set block [ord::get_db_block]
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  set name "lane_clock_pad_[string map {/ _ [ _ ] _ . _} [$gate getName]]_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc ::clock_balance::run {} {
  set block [ord::get_db_block]
  set pins [register_pins]
  set ports [port_registers $pins]
  set port_mean [mean $pins $ports]
  set all_mean [mean $pins [dict keys $pins]]
  puts [format "clock_balance: %d registers on clk, mean arrival %.1f ps; %d port registers, mean %.1f ps" \
    [dict size $pins] $all_mean [llength $ports] $port_mean]

  # Lanes: the registers behind each clock gate
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set lane_regs {}
  foreach name [dict keys $pins] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      dict lappend lane_regs $lane $name
    }
  }
  foreach gate $gates {
    if {![regexp {^g_lane\\?\[(\d+)\\?\]} [$gate getName] -> lane] || ![dict exists $lane_regs $lane]} {
      puts "clock_balance: no lane registers for clock gate [$gate getName], not padded"
      continue
    }
    set names [dict get $lane_regs $lane]
    set before [mean $pins $names]
    set target [expr {$port_mean - $before}]
    if {$target < 5.0} {
      puts [format "clock_balance: %s: lane mean %.1f ps, %.1f ps from the port registers, not padded" \
        [$gate getName] $before $target]
      continue
    }
    # One buffer first, to learn its delay, then the rest at once
    pad_gate $gate 0
    estimate_parasitics -placement
    set step [expr {[mean $pins $names] - $before}]
    if {$step <= 1.0} {
      error "clock_balance: a pad buffer moved [$gate getName]'s registers by [format %.1f $step] ps"
    }
    set count [expr {max(1, round($target / $step))}]
    for {set index 1} {$index < $count} {incr index} {
      pad_gate $gate $index
    }
    estimate_parasitics -placement
    set after [mean $pins $names]
    puts [format "clock_balance: %s: %d buffers of %.1f ps, lane mean %.1f -> %.1f ps against the port registers' %.1f ps" \
      [$gate getName] $count $step $before $after $port_mean]
  }
  set all_after [mean $pins [dict keys $pins]]
  set port_after [mean $pins $ports]
  set worst 0.0
  foreach name $ports {
    set offset [expr {[arrival [dict get $pins $name]] - $all_after}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts [format "clock_balance: after padding, mean arrival %.1f ps, port registers' mean %+.1f ps from it, worst %+.1f ps" \
    $all_after [expr {$port_after - $all_after}] $worst]

  # Macro clock pins against the mean (the plan asks for 70 to 80 ps ahead)
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      set value [expr {$pin eq "" ? "" : [arrival $pin]}]
      if {$value eq ""} {
        puts "clock_balance: macro pin [$inst getName]/[[$iterm getMTerm] getName] has no arrival"
      } else {
        puts [format "clock_balance: macro pin %s/%s %.1f ps, %.1f ps ahead of the mean" \
          [$inst getName] [[$iterm getMTerm] getName] $value [expr {$all_after - $value}]]
      }
    }
  }
}
