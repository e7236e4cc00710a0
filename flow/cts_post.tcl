# Macro clock hang-back, timing repair and placement after the clock tree
# ORFS sources this file inside a procedure and has unset SDC_FILE by now, so
# the constraints come from FLOW_SDC.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clocks
# Each lane's macros hang on a small tree of their own, fed from the root of
# the lane's gated clock: one trunk buffer beside the clock gate and one leaf
# buffer for each collar channel (two banks) and for the row buffer. They are
# then clocked ahead of the lane's registers by the depth of its tree, less
# these two buffers, which gives the macros' 50 ps hold at the fast corner.
# The trunk keeps the gate's own load to one buffer pin.
set trunk_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc ::place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set roots {}
foreach pin $::macro_clock {
  lassign $pin inst_name pin_name net_name
  dict lappend roots $net_name $pin
}
set index 0
dict for {net_name pins} $roots {
  set root [$block findNet $net_name]
  set gate [[$root getFirstOutput] getInst]
  lassign [$gate getLocation] gate_x gate_y

  set trunk_net [odb::dbNet_create $block "macro_clock_trunk_$index"]
  $trunk_net setSigType CLOCK
  set trunk [odb::dbInst_create $block $trunk_master "macro_clock_trunk_buffer_$index"]
  [$trunk findITerm A] connect $root
  [$trunk findITerm Y] connect $trunk_net
  place_at $trunk $gate_x $gate_y

  set leaves {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    if {[regexp {u_bank([0-3])/} $inst_name -> bank]} {
      set leaf [expr {$bank / 2}]
    } else {
      set leaf 2
    }
    dict lappend leaves $leaf $pin
  }
  dict for {leaf leaf_pins} $leaves {
    set sum_x 0
    set sum_y 0
    foreach pin $leaf_pins {
      set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $leaf_pins]
    set leaf_net [odb::dbNet_create $block "macro_clock_${index}_$leaf"]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $leaf_master "macro_clock_buffer_${index}_$leaf"]
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $leaf_net
    place_at $buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    foreach pin $leaf_pins {
      [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $leaf_net
    }
  }
  puts "cts_post: [llength $pins] macro clock pins on [dict size $leaves] leaves from $net_name"
  incr index
}
global_connect
detailed_placement

# Constraints after the tree
# The port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Lane clock padding against the port registers (clock_balance.tcl)
source [file join [file dirname [info script]] clock_balance.tcl]
::clock_balance::run
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew

# Repair
# Hold buffers crowd the lane columns, so legalisation may move a cell up to
# 1,000 sites and 200 rows.
repair_timing_helper
detailed_placement -max_displacement {1000 200}
check_placement -verbose
