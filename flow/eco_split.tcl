# Load splitting on the routed database, run as the flow variant eco_split
# A net whose far pins stay over the slew limit with its driver already at
# its strongest threshold voltage is limited by its own wire: on run vt2 a
# BUFx16f SLVT drove 94 loads with a 12 ps edge at its output and 331 ps at
# the far pin (FF). Such a net takes a copy of its driver for the half of its
# loads farther from the driver, and only the nets that change are routed
# again; every other wire stays as routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_split_in.odb 6_0_split_in.sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set start [clock seconds]

# Extraction, as the ECO and sign-off set it
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_split_in.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_split_in.spef
}

# Nets to split
# Every net with a pin over 90% of the slew limit at either corner. The
# threshold-voltage swaps after this stage give the drivers of what is left
# a sharper edge, which does not help a net that its wire limits.
set limit [sta::max_slew_check_limit]
set_max_transition [expr {0.9 * $limit}] [current_design]
set report $::env(RESULTS_DIR)/6_0_split_slew.txt
sta::redirect_file_begin $report
report_check_types -max_slew -violators
sta::redirect_file_end
set over {}
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
    dict set over $name 1
  }
}
close $file
if {![dict size $over] && [sta::max_slew_violation_count]} {
  error "eco_split: no pin read from $report, [sta::max_slew_violation_count] counted"
}

set split_nets {}
foreach name [dict keys $over] {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_split: pin $name not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set split_nets [$net getName] $net
}
puts [format "eco_split: %d pins over %.1f ps (90%% of %.1f ps) on %d nets" \
  [dict size $over] [expr {0.9 * $limit}] $limit [dict size $split_nets]]
if {[dict size $split_nets] > 20} {
  error "eco_split: [dict size $split_nets] nets to split; this stage is meant for a few long nets"
}

# Global routing follows every change from here on.
remove_fillers
global_route -start_incremental

# Split
# The copy takes the same master and the same input nets as the driver, and
# the loads on the far side of the median across the longer side of the
# net's bounding box. It stands at the median of its loads.
proc ::split_location {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set changed_nets {}
set new_insts {}
dict for {name net} $split_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$driver_inst eq "" || [llength [$net getBTerms]] || [[$driver_inst getMaster] isSequential]
      || [[$driver_inst getMaster] isBlock] || [llength $loads] < 4} {
    puts "eco_split: $name left (port, register, macro or fewer than four loads)"
    continue
  }
  lassign [$driver_inst getLocation] driver_x driver_y

  # Halves across the longer side
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_coordinate [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_middle [lindex [lindex $low [expr {[llength $low] / 2}]] $axis]
  set high_middle [lindex [lindex $high [expr {[llength $high] / 2}]] $axis]
  set far [expr {abs($driver_coordinate - $low_middle) > abs($driver_coordinate - $high_middle) ? $low : $high}]
  set far_iterms [lmap point $far {lindex $point 0}]

  # Copy of the driver on the same inputs
  set copy_name "[$driver_inst getName]_split"
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $copy_name]
  set out_net [odb::dbNet_create $block "[$net getName]_split"]
  foreach iterm [$driver_inst getITerms] {
    set mterm [$iterm getMTerm]
    set copy_iterm [$copy findITerm [$mterm getName]]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $copy_iterm connect [$iterm getNet]
      dict set changed_nets [[$iterm getNet] getName] 1
    } elseif {[$iterm isOutputSignal]} {
      $copy_iterm connect $out_net
    }
  }
  foreach iterm $far_iterms {
    $iterm disconnect
    $iterm connect $out_net
  }
  dict set changed_nets [$net getName] 1
  dict set changed_nets [$out_net getName] 1
  lassign [split_location $far_iterms] x y
  $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
  $copy setPlacementStatus PLACED
  lappend new_insts $copy
  puts [format "eco_split: %s (%s, %d loads, %.1f x %.1f um): %d loads to %s at (%.2f, %.2f) um" \
    $name [[$driver_inst getMaster] getName] [llength $loads] \
    [expr {double($width) / [$block getDbUnitsPerMicron]}] [expr {double($height) / [$block getDbUnitsPerMicron]}] \
    [llength $far_iterms] $copy_name \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

# Legalisation of the copies alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires
# The changed nets lose their wires and are routed again from the incremental
# global route's guides. Every other net keeps its wires and loses its
# guides, so that the detailed router leaves it alone.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    $net clearGuides
    incr cleared
  }
}
puts "eco_split: [llength $new_insts] copies, [dict size $changed_nets] nets routed again, guides of $cleared nets cleared"
orfs_write_db $::env(RESULTS_DIR)/6_0_split_placed.odb

# Routing
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_split_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_split_antennas.log
if {![design_is_routed]} {
  error "eco_split: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Slew on the routed result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_split_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_split_after.spef
}
puts [format "eco_split: routed, %d pins over 90%% of the slew limit" [sta::max_slew_violation_count]]
set_max_transition $limit [current_design]
puts [format "eco_split: routed, %d pins over the slew limit, worst %.1f ps against %.1f ps" \
  [sta::max_slew_violation_count] [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] \
  [sta::max_slew_check_limit]]
puts "eco_split: done in [expr {[clock seconds] - $start}] s"
