# Post-route ECO on the routed database, run as the flow variant eco
# The input is the base variant's 6_final.odb and .sdc, copied by make as
# 6_0_eco_in.*; the output is 6_1_fill.odb, from which the stock final report
# and GDS steps go on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set start [clock seconds]

# Extraction
# Cut resistances as sign-off's own extraction sets them; with them this
# extraction gave sign-off's slack to the picosecond on route10's database
# (runs/eco1.rst).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
proc ::eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Port registers by instance name, and their clock offsets from the mean
# register arrival at each corner, as the port budgets count them
set registers [::clock_balance::register_pins]
set port_names [::clock_balance::port_registers $registers]

proc ::eco_offsets {names} {
  lassign [::clock_arrival::measure clk] clock latencies means
  set by_name {}
  dict for {pin corners} $latencies {
    dict set by_name [get_full_name [get_cells -of_objects $pin]] $corners
  }
  set offsets {}
  foreach name $names {
    if {![dict exists $by_name $name]} {
      error "eco: port register $name has no clock arrival"
    }
    dict for {corner time} [dict get $by_name $name] {
      dict set offsets $name $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

# Timing summary: setup with the scan controls held at 0 as in the func and
# mbist modes, hold with them free as in the flow
proc ::eco_report {label names} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set setup_ends [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  # These two come in the session's time unit already
  set slew_limit [sta::max_slew_check_limit]
  set slew [expr {$slew_limit - [sta::max_slew_check_slack]}]
  puts [format "eco %s: setup %.1f ps (TNS %.1f ps, %d endpoints), hold %.1f ps (%d endpoints)" \
    $label $setup $tns $setup_ends $hold $hold_ends]
  puts [format "eco %s: %d pins over the slew limit, worst %.1f ps against %.1f ps" \
    $label [sta::max_slew_violation_count] $slew $slew_limit]
  set offsets [eco_offsets $names]
  foreach corner $::env(CORNERS) {
    set worst 0.0
    set worst_name ""
    set over 0
    dict for {name corners} $offsets {
      set offset [dict get $corners $corner]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > 50.0} {
        incr over
      }
    }
    puts [format "eco %s: port registers at %s: worst %+.1f ps at %s, %d of %d beyond 50 ps" \
      $label $corner $worst $worst_name $over [dict size $offsets]]
  }
}

eco_extract 6_0_eco_before
eco_report before $port_names
puts "eco: extraction and timing in [expr {[clock seconds] - $start}] s"

# Netlist and placement as routed, to find what the ECO touches
set masters_before {}
set locations_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set locations_before [$inst getName] [$inst getLocation]
}
proc ::eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [eco_net_pins $net]
  }
}

# Incremental global routing follows every change from here on.
remove_fillers
global_route -start_incremental

# Clock slew
# The ungated leaves' pads (BUFx12f) drive their leaf's registers, which can
# lie far apart: on run route11 one pad drove 19 register clock pins over
# 123 um, and the pin at the far end read 74.1 ps of clock slew at TT against
# the specification's 60 ps. Each clock buffer that drives a register clock
# pin over the goal at either corner becomes the strongest buffer, and the
# pins are read again. The port-register offsets below are measured after
# this.
set clock_slew_goal 55.0
proc ::eco_clock_slew_drivers {pins goal} {
  set drivers {}
  set worst 0.0
  dict for {name pin} $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || abs($slew) > 1e20} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $goal} {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set driver_name [[$driver getInst] getName]
        set before [expr {[dict exists $drivers $driver_name] ? [dict get $drivers $driver_name] : 0.0}]
        dict set drivers $driver_name [expr {max($slew, $before)}]
      }
    }
  }
  return [list $worst $drivers]
}
set all_clock_pins [::clock_balance::register_pins]
lassign [eco_clock_slew_drivers $all_clock_pins $clock_slew_goal] worst_clock_slew slew_drivers
puts [format "eco: register clock slew worst %.1f ps; %d clock drivers over %.0f ps" \
  $worst_clock_slew [dict size $slew_drivers] $clock_slew_goal]
# A pad of our own (clock_balance.tcl places it on its leaf) also moves to
# the middle of its sinks, which halves its longest wire; the legalisation
# below takes it with the new and resized cells.
set strongest [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::eco_moved {}
dict for {driver_name slew} $slew_drivers {
  set driver [$block findInst $driver_name]
  set was [[$driver getMaster] getName]
  set actions {}
  if {[string match BUF* $was] && $was ne [$strongest getName]} {
    $driver swapMaster $strongest
    lappend actions "$was -> [$strongest getName]"
  }
  if {[string match *_pad_* $driver_name]} {
    set xs {}
    set ys {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $driver} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    $driver setLocation $middle_x $middle_y
    dict set ::eco_moved $driver_name 1
    lappend actions [format "moved to the median of its %d sinks (%.2f, %.2f um)" [llength $xs] \
      [expr {double($middle_x) / [$block getDbUnitsPerMicron]}] \
      [expr {double($middle_y) / [$block getDbUnitsPerMicron]}]]
  }
  if {[llength $actions]} {
    puts [format "eco: clock driver %s (%.1f ps at its worst pin): %s" $driver_name $slew [join $actions {; }]]
  } else {
    puts [format "eco: clock driver %s (%.1f ps at its worst pin) is %s, left" $driver_name $slew $was]
  }
}
if {[dict size $slew_drivers]} {
  lassign [eco_clock_slew_drivers $all_clock_pins $clock_slew_goal] worst_clock_slew slew_drivers
  puts [format "eco: register clock slew worst %.1f ps after the change; %d clock drivers over %.0f ps" \
    $worst_clock_slew [dict size $slew_drivers] $clock_slew_goal]
}
# A driver still over the goal is split: a second buffer of its master, on
# the same input net, takes the eastern half of its sinks, and each buffer
# stands at the median of its own half. On route12 upsizing and moving the
# one such pad left 72.6 ps (run eco5), since its 19 registers spread over
# about 120 um.
proc ::eco_split_clock_driver {driver_name} {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set in_net [[$driver findITerm A] getNet]
  set out_net [[$driver findITerm Y] getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $driver && [$iterm getIoType] eq "INPUT"} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set half [expr {[llength $sinks] / 2}]
  if {$half < 1} {
    return 0
  }
  set name "${driver_name}_split"
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  foreach entry [lrange $sinks $half end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst [list $driver $buffer] group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set xs {}
    set ys {}
    foreach entry $group {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    $inst setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
    $inst setPlacementStatus PLACED
    dict set ::eco_moved [$inst getName] 1
  }
  return [llength $sinks]
}
if {[dict size $slew_drivers]} {
  dict for {driver_name slew} $slew_drivers {
    set count [eco_split_clock_driver $driver_name]
    puts [format "eco: clock driver %s (%.1f ps) split, %d sinks shared with %s_split" \
      $driver_name $slew $count $driver_name]
  }
  lassign [eco_clock_slew_drivers $all_clock_pins $clock_slew_goal] worst_clock_slew slew_drivers
  puts [format "eco: register clock slew worst %.1f ps after the split; %d clock drivers over %.0f ps" \
    $worst_clock_slew [dict size $slew_drivers] $clock_slew_goal]
}

# Port-register clock pads
# The ungated leaves' pads (clock_balance.tcl) were chosen on placement
# parasitics. Each leaf or pad that clocks port registers beyond the goal
# gets pads removed from or added after it, the number that the measured
# pad delays predict will bring the worst of its registers at either corner
# nearest the mean.
set skew_goal 40.0
set offsets [eco_offsets $port_names]
set groups {}
# The driver is found in the database: get_pins -filter took minutes here.
dict for {name corners} $offsets {
  set clock_net [[sta::sta_to_db_pin [dict get $registers $name]] getNet]
  dict lappend groups [[[$clock_net getFirstOutput] getInst] getName] $name
}

# Delay of a buffer at each corner, from its input to its output
proc ::eco_stage_delay {inst_name} {
  set delays {}
  set in [::clock_arrival::at_vertex [lindex [[get_pins $inst_name/A] vertices] 0] rise]
  set out [::clock_arrival::at_vertex [lindex [[get_pins $inst_name/Y] vertices] 0] rise]
  dict for {corner time} [dict get $out clk] {
    dict set delays $corner [expr {($time - [dict get $in clk $corner]) * 1e12}]
  }
  return $delays
}

# The ungated branches' root pads (ungated_clock_pad_*) move every ungated
# register together. Where the port registers' offsets over both corners are
# centred late (run route11: up to +42.3 ps at SS and +54.9 ps at FF, all on
# ungated leaves behind one root pad), root pads come out, as many as the
# pad's measured delay gives for the centre, and the offsets are measured
# again before the leaves are set.
proc ::eco_offset_range {offsets} {
  set high -1e9
  set low 1e9
  dict for {name corners} $offsets {
    dict for {corner offset} $corners {
      set high [expr {max($high, $offset)}]
      set low [expr {min($low, $offset)}]
    }
  }
  return [list $low $high]
}
proc ::eco_remove_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbNet_destroy $out
}
lassign [eco_offset_range $offsets] low high
set centre [expr {($low + $high) / 2.0}]
set root_pads {}
foreach inst [$block getInsts] {
  if {[regexp {^ungated_clock_pad_\d+_(\d+)$} [$inst getName] -> step]} {
    lappend root_pads [list $step $inst]
  }
}
set root_pads [lsort -integer -decreasing -index 0 $root_pads]
puts [format "eco: port registers %+.1f to %+.1f ps from the mean over both corners, centre %+.1f ps; %d ungated root pads" \
  $low $high $centre [llength $root_pads]]
if {$centre > 8.0 && [llength $root_pads]} {
  set root_delay [dict get [eco_stage_delay [[lindex $root_pads 0 1] getName]] [lindex $::env(CORNERS) 0]]
  set remove [expr {min([llength $root_pads], round($centre / $root_delay))}]
  # Pads of the highest step drive the branch; they go first
  set removed_names {}
  foreach entry [lrange $root_pads 0 [expr {$remove - 1}]] {
    lappend removed_names [[lindex $entry 1] getName]
    eco_remove_buffer [lindex $entry 1]
  }
  if {$remove > 0} {
    set offsets [eco_offsets $port_names]
    lassign [eco_offset_range $offsets] low high
    puts [format "eco: %d ungated root pads of %.1f ps removed (%s), port registers %+.1f to %+.1f ps" \
      $remove $root_delay [join $removed_names {, }] $low $high]
    # The leaf groups are formed again, as their drivers may have changed
    set groups {}
    dict for {name corners} $offsets {
      set clock_net [[sta::sta_to_db_pin [dict get $registers $name]] getNet]
      dict lappend groups [[[$clock_net getFirstOutput] getInst] getName] $name
    }
  }
}

set pad_delays {}
dict for {driver names} $groups {
  if {[regexp {_early_pad_\d+$} $driver]} {
    lappend pad_delays [eco_stage_delay $driver]
  }
}
if {![llength $pad_delays]} {
  error "eco: no clock pad found on the ungated leaves"
}
set typical_pad {}
foreach corner $::env(CORNERS) {
  set sum 0.0
  foreach delays $pad_delays {
    set sum [expr {$sum + [dict get $delays $corner]}]
  }
  dict set typical_pad $corner [expr {$sum / [llength $pad_delays]}]
}

set pads_added 0
set pads_removed 0
dict for {driver names} $groups {
  set worst 0.0
  foreach name $names {
    foreach corner $::env(CORNERS) {
      set worst [expr {max($worst, abs([dict get $offsets $name $corner]))}]
    }
  }
  if {$worst <= $skew_goal} {
    continue
  }
  # Choices: remove the last k pads (shifts by minus their delays) or add k
  # pads after the driver (shifts by k typical pads)
  if {![regexp {^(.*)_early_pad_(\d+)$} $driver -> leaf_name last]} {
    set leaf_name $driver
    set last -1
  }
  set leaf [$block findInst $leaf_name]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    puts [format "eco: clock pads at %s: %d port registers, worst %.1f ps, not a clock buffer, left" \
      $driver [llength $names] $worst]
    continue
  }
  set shifts [list [list 0 [dict map {corner value} $typical_pad {expr {0.0}}]]]
  set removed [dict map {corner value} $typical_pad {expr {0.0}}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set delays [eco_stage_delay "${leaf_name}_early_pad_$index"]
    set removed [dict map {corner value} $removed {expr {$value - [dict get $delays $corner]}}]
    lappend shifts [list [expr {$index - $last - 1}] $removed]
  }
  for {set count 1} {$count <= 4} {incr count} {
    lappend shifts [list $count [dict map {corner value} $typical_pad {expr {$count * $value}}]]
  }
  set best_change 0
  set best_worst $worst
  foreach choice $shifts {
    lassign $choice change shift
    set predicted 0.0
    foreach name $names {
      foreach corner $::env(CORNERS) {
        set predicted [expr {max($predicted, abs([dict get $offsets $name $corner] + [dict get $shift $corner]))}]
      }
    }
    if {$predicted < $best_worst - 2.0} {
      set best_change $change
      set best_worst $predicted
    }
  }
  if {$best_change < 0} {
    for {set step 0} {$step > $best_change} {incr step -1} {
      ::clock_balance::unpad_after $leaf [expr {$last + $step}]
      incr pads_removed
    }
  }
  for {set step 1} {$step <= $best_change} {incr step} {
    ::clock_balance::pad_after $leaf [expr {$last + $step}]
    incr pads_added
  }
  puts [format "eco: clock pads at %s: %d port registers, worst %.1f ps, %+d pads, predicted %.1f ps" \
    $driver [llength $names] $worst $best_change $best_worst]
}
puts "eco: $pads_added clock pads added, $pads_removed removed"

# Macro clock lead
# The leaves and their pads were chosen at the clock tree on estimated wires,
# and what the repairs and the routing did after that moves the lead: on run
# route11's extracted parasitics the 18 macro clock pins led by 70.8 to
# 89.9 ps, six beyond 80 ps (lane 1). Here each leaf whose pin farthest from
# the window's middle lies outside it takes, on the routed parasitics, the
# master and pad count whose lead lies nearest the middle. Masters are measured one by one on the leaf; a
# pad is predicted at the leaf's own pad delay (or the typical 18 ps where it
# has none) and the result is measured again. Late arrivals are the slow
# corner's, as the lead is specified at SS.
# The lead of a leaf's macro clock pin farthest from the window's middle
# (the check judges each pin; a leaf drives two)
proc ::eco_leaf_lead {leaf register_mean} {
  set middle [expr {($::clock_balance::lead_low + $::clock_balance::lead_high) / 2.0}]
  set worst ""
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set value [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    if {$value eq "" || abs($value) > 1e20} {
      error "eco: macro pin [[$iterm getInst] getName] has no late arrival"
    }
    set lead [expr {$register_mean - $value}]
    if {$worst eq "" || abs($lead - $middle) > abs($worst - $middle)} {
      set worst $lead
    }
  }
  if {$worst eq ""} {
    error "eco: leaf [$leaf getName] drives no macro"
  }
  return $worst
}
proc ::eco_leaf_leads {} {
  set pins [::clock_balance::register_pins]
  set mean [::clock_balance::late_mean $pins [dict keys $pins]]
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    # Leaves only, not the pads ahead of them (<leaf>_pad_<n>)
    if {[regexp {^macro_clock_buffer_\d+_\d+$} [$inst getName]]} {
      dict set leads [$inst getName] [eco_leaf_lead $inst $mean]
    }
  }
  return [list $mean $leads]
}
set middle [expr {($::clock_balance::lead_low + $::clock_balance::lead_high) / 2.0}]
lassign [eco_leaf_leads] register_mean leaf_leads
set leads_moved 0
dict for {leaf_name lead} $leaf_leads {
  if {$lead >= $::clock_balance::lead_low + 0.5 && $lead <= $::clock_balance::lead_high - 0.5} {
    puts [format "eco: macro leaf %s leads %.1f ps, kept" $leaf_name $lead]
    continue
  }
  set leaf [$block findInst $leaf_name]
  set master_was [[$leaf getMaster] getName]
  set pads_was [::clock_balance::pad_count $leaf]
  set pad_delay 18.0
  if {$pads_was > 0} {
    set pad_delay [dict get [eco_stage_delay "${leaf_name}_pad_[expr {$pads_was - 1}]"] \
      [lindex $::env(CORNERS) 0]]
  }
  # A master swap is measured exactly; a pad's new net has no extracted
  # parasitics until the next extraction, so pads are changed only where no
  # master alone brings the leaf within 3.5 ps of the middle (on route11 a
  # leaf given two pads read 87.1 ps against 76.3 predicted).
  set best_same [list $master_was $pads_was $lead]
  set best_other ""
  foreach master $::clock_balance::leaf_masters {
    $leaf swapMaster [[ord::get_db] findMaster $master]
    set measured [eco_leaf_lead $leaf $register_mean]
    if {abs($measured - $middle) < abs([lindex $best_same 2] - $middle)} {
      set best_same [list $master $pads_was $measured]
    }
    for {set pads 0} {$pads <= $::clock_balance::max_pads} {incr pads} {
      if {$pads == $pads_was} {
        continue
      }
      set predicted [expr {$measured - ($pads - $pads_was) * $pad_delay}]
      if {$best_other eq "" || abs($predicted - $middle) < abs([lindex $best_other 2] - $middle)} {
        set best_other [list $master $pads $predicted]
      }
    }
  }
  set best $best_same
  if {abs([lindex $best_same 2] - $middle) > 3.5 && $best_other ne ""
      && abs([lindex $best_other 2] - $middle) < abs([lindex $best_same 2] - $middle)} {
    set best $best_other
  }
  lassign $best master pads predicted
  $leaf swapMaster [[ord::get_db] findMaster $master]
  ::clock_balance::set_pads $leaf $pads
  incr leads_moved
  puts [format "eco: macro leaf %s leads %.1f ps: %s with %d pads -> %s with %d pads, predicted %.1f ps" \
    $leaf_name $lead $master_was $pads_was $master $pads $predicted]
}
if {$leads_moved} {
  lassign [eco_leaf_leads] register_mean leaf_leads
  dict for {leaf_name lead} $leaf_leads {
    puts [format "eco: macro leaf %s leads %.1f ps after the change" $leaf_name $lead]
  }
}
# A leaf still outside the window takes the master, for itself or for one of
# the pads ahead of it that were routed before, whose measured lead lies
# nearest the middle. On route12 the first pass left one leaf at 80.9 ps
# (no leaf master and pad count came nearer) and put one at 85.8 ps (a new
# pad, predicted at 74.9 ps, whose net had no parasitics yet).
dict for {leaf_name lead} $leaf_leads {
  if {$lead >= $::clock_balance::lead_low + 0.5 && $lead <= $::clock_balance::lead_high - 0.5} {
    continue
  }
  set leaf [$block findInst $leaf_name]
  set candidates [list $leaf]
  for {set index 0} {$index < [::clock_balance::pad_count $leaf]} {incr index} {
    set pad [$block findInst "${leaf_name}_pad_$index"]
    if {$pad ne "NULL" && [dict exists $masters_before [$pad getName]]} {
      lappend candidates $pad
    }
  }
  set best [list "" "" $lead]
  foreach inst $candidates {
    set was [[$inst getMaster] getName]
    foreach master $::clock_balance::leaf_masters {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set measured [eco_leaf_lead $leaf $register_mean]
      if {abs($measured - $middle) < abs([lindex $best 2] - $middle) - 0.2} {
        set best [list $inst $master $measured]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $was]
  }
  lassign $best inst master measured
  if {$inst eq ""} {
    puts [format "eco: macro leaf %s leads %.1f ps, no master of the leaf or its pads comes nearer" $leaf_name $lead]
    continue
  }
  set was [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  puts [format "eco: macro leaf %s leads %.1f ps: %s %s -> %s, measured %.1f ps" \
    $leaf_name $lead [$inst getName] $was $master $measured]
}

# Register clock against the register file
# The reg_clk root pads were counted at the clock tree on estimated wires,
# which overstate the clk tree's insertion more than the pad chain's: on run
# route11's extracted parasitics the register bridge's reg_clk registers came
# 116 ps after the register file's clk registers (shift hold -86.8 ps at SS
# from scan_in[11], -32 ps on the acknowledge synchroniser). Pads nearest the
# port are removed (or added) by the count that leaves the smaller worst gap
# of the two corners (late arrivals at SS, early ones at FF), with the
# chain's measured pad delay at each, and the result is measured. On route11
# this read +98.2 ps (SS) and +22.9 ps (FF) and chose five pads fewer
# (+3.7 and -23.8 ps after).
proc ::eco_reg_clk_means {} {
  set reg_pins {}
  set file_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock [get_full_name $clocks]
    if {$clock eq "reg_clk"} {
      dict set reg_pins $cell $pin
    } elseif {$clock eq "clk" && [string match u_reg_file/* $cell]} {
      dict set file_pins $cell $pin
    }
  }
  # Late arrivals are the slow corner's, early ones the fast corner's
  return [list \
    [::clock_balance::mean $reg_pins [dict keys $reg_pins] ::clock_balance::late_arrival] \
    [::clock_balance::mean $file_pins [dict keys $file_pins] ::clock_balance::late_arrival] \
    [::clock_balance::mean $reg_pins [dict keys $reg_pins] ::eco_early_arrival] \
    [::clock_balance::mean $file_pins [dict keys $file_pins] ::eco_early_arrival]]
}
proc ::eco_early_arrival {pin} {
  set value [get_property $pin arrival_min_rise]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}
set port_net [[$block findBTerm reg_clk] getNet]
set reg_pads 0
while {[$block findInst "reg_clk_pad_$reg_pads"] ne "NULL"} {
  incr reg_pads
}
if {$reg_pads < 2} {
  error "eco: $reg_pads reg_clk root pads; the clock tree step puts in at least two"
}
lassign [eco_reg_clk_means] reg_late file_late reg_early file_early
set chain_in [get_pins "reg_clk_pad_[expr {$reg_pads - 1}]/A"]
set chain_out [get_pins reg_clk_pad_0/Y]
set pad_late [expr {([::clock_balance::late_arrival $chain_out] - [::clock_balance::late_arrival $chain_in]) / $reg_pads}]
set pad_early [expr {([eco_early_arrival $chain_out] - [eco_early_arrival $chain_in]) / $reg_pads}]
set gap_late [expr {$reg_late - $file_late}]
set gap_early [expr {$reg_early - $file_early}]
# The count that leaves the smaller of the two corners' worst gap
set reg_change 0
set best_gap [expr {max(abs($gap_late), abs($gap_early))}]
for {set change [expr {-$reg_pads}]} {$change <= 6} {incr change} {
  set gap [expr {max(abs($gap_late + $change * $pad_late), abs($gap_early + $change * $pad_early))}]
  if {$gap < $best_gap - 0.5} {
    set best_gap $gap
    set reg_change $change
  }
}
puts [format "eco: reg_clk registers after the register file's clk registers by %+.1f ps (SS, late) and %+.1f ps (FF, early); %d pads of %.1f and %.1f ps; change %+d, predicted worst %.1f ps" \
  $gap_late $gap_early $reg_pads $pad_late $pad_early $reg_change $best_gap]
for {set step 0} {$step > $reg_change} {incr step -1} {
  incr reg_pads -1
  ::clock_balance::unpad_root $port_net $reg_pads
}
for {set step 0} {$step < $reg_change} {incr step} {
  ::clock_balance::pad_root $port_net $reg_pads
  incr reg_pads
}
if {$reg_change != 0} {
  lassign [eco_reg_clk_means] reg_late file_late reg_early file_early
  puts [format "eco: reg_clk registers after the register file's by %+.1f ps (SS) and %+.1f ps (FF) with %d pads" \
    [expr {$reg_late - $file_late}] [expr {$reg_early - $file_early}] $reg_pads]
}

# Repair
# Changed nets take global-route parasitics; every other net keeps its
# extracted ones until the routed database is extracted again. The clock
# steps above come first, so that hold is repaired against the clocks as
# they will be built.
# Slew and capacitance with 20% margin: with none (run eco5) repair left
# 175 pins over the slew limit at SS once every net was routed again, 57 of
# them pins that the routed database had over the limit already and 118
# that the new routing put over; with 20% the repair on route12's
# extracted parasitics left none (a probe, runs/eco5.rst).
repair_design -verbose -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper -hold

# Scan-input delay cells
# repair_timing leaves hold misses on scan inputs (RSZ-0066) although the
# path through the driver has hundreds of ps of setup, so each one gets an
# explicit delay cell ahead of its SI pin, up to three in series. HB1xp67 is
# hidden from the resizer by the platform's DONT_USE_CELLS, but
# insert_buffer takes a named master, one library's only (STA-0116 with
# both corners' cells).
set ::delay_cell [lindex [get_lib_cells -quiet */HB1xp67_ASAP7_75t_L] 0]
if {$::delay_cell eq ""} {
  error "eco: no HB1xp67_ASAP7_75t_L in the loaded libraries"
}
set ::eco_delay_count 0
proc ::eco_scan_delays {label rounds {threshold 0}} {
  set other_ends {}
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set scan_ends {}
    set other_ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $threshold -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$path pin]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend scan_ends $pin
      } else {
        lappend other_ends [get_full_name $pin]
      }
    }
    if {![llength $scan_ends]} {
      break
    }
    foreach pin $scan_ends {
      insert_buffer -buffer_cell $::delay_cell -load_pins $pin \
        -buffer_name eco_si_delay_$::eco_delay_count -net_name eco_si_delay_net_$::eco_delay_count
      incr ::eco_delay_count
      incr added
    }
    puts "eco: $label round $round, [llength $scan_ends] scan inputs under hold, a delay cell ahead of each"
  }
  puts "eco: $label: $added scan-input delay cells; [llength $other_ends] other hold endpoints left"
  foreach name [lrange $other_ends 0 19] {
    puts "eco: $label: hold left at $name"
  }
}
eco_scan_delays flow 3

# Crossing hold in shift
# The flow's constraints take hold between clk and reg_clk out, since the
# func mode has the two clocks asynchronous; the shift mode times them as one
# synchronous pair (both rise at 0), so hold across them is checked there
# and nowhere repaired. On route12 sign-off read -64.7 ps at SS (scan_in[13]
# into the register bridge, reg_clk late) and -35.3 ps at FF (the bridge's
# req_flag into the register file's synchroniser, reg_clk early), and the
# reg_clk pads, whose delay scales 18 to 9 ps from SS to FF while the clk
# tree's does not, cannot balance both. Here the two hold exceptions are
# taken out with scan and test mode on, as the shift constraints hold them,
# the crossings are repaired with the shift mode's relation (the flow's
# 1 ns clk and 5 ns reg_clk both rise at 0, so the hold edge is the same),
# and the exceptions are put back. Setup across the crossings stays bounded
# by the flow's 1 ns maximum delay.
set_case_analysis 1 [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The ports' early delays are counted, as the shift constraints count them,
# from the register nearest the mean arrival with the shift controls on.
# With the flow's reference (chosen with them free) run eco5 read +11.5 ps
# on scan_in[13] into the register bridge, where sign-off then read
# -30.4 ps at SS (run so13): its reference register had a clk arrival
# about 40 ps earlier.
set shift_outside [at_mean_arrival clk]
set shift_outside_reg [at_mean_arrival reg_clk]
set_input_delay {*}$shift_outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast m_axis_tready pt_in_data[*] pt_in_valid pt_in_tag[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$shift_outside_reg -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
puts "eco: shift port references: $shift_outside; $shift_outside_reg"
proc ::eco_crossing_hold {label} {
  set worst ""
  set count 0
  foreach from {clk reg_clk} to {reg_clk clk} {
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                    -slack_max 1e6 -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr count
      }
    }
  }
  if {$worst eq ""} {
    error "eco: no hold path between clk and reg_clk with the shift controls on"
  }
  puts [format "eco: shift crossings %s: worst hold %.1f ps, %d endpoints under 0" $label $worst $count]
}
eco_crossing_hold before
# The crossings take 50 ps of hold margin: the routed reg_clk tree came later
# than this view of it. Run eco5 read +11.5 ps here for scan_in[13] into the
# register bridge and -28.5 ps with the same constraints on its routed
# extraction (sign-off -30.4 ps at SS, run so13), the bridge's reg_clk
# arriving about 40 ps later than here.
# The margin is set as hold uncertainty between the two clocks only (50 ps in
# place of 8), so that the shift paths inside one clock keep the flow's.
set_clock_uncertainty -hold 50 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 50 -from [get_clocks reg_clk] -to [get_clocks clk]
eco_crossing_hold "with 50 ps"
repair_timing_helper -hold
eco_scan_delays shift 8
eco_crossing_hold "with 50 ps, repaired"
set_clock_uncertainty -hold 8 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 8 -from [get_clocks reg_clk] -to [get_clocks clk]
eco_crossing_hold after
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
unset_case_analysis [get_ports {scan_en test_mode}]

# High-fanout nets
# A net with more than 80 loads takes a copy of its driver, on the same
# inputs, for the half of its loads on the far side of the median across the
# longer side. On vt2 two such nets made by the repair above (94 loads over
# about 31 x 39 and 30 x 18 um) read 331 ps at their far pins at FF against a
# 12.5 ps edge at their SLVT drivers: once routed, the wire sets the edge, so
# the load is split before routing. With 90 loads as the bound (run eco8), a
# net of 89 loads over 28.7 x 31.1 um still read 323 ps. The loads' spread is
# no condition: on mend2 a net of 118 loads packed in 9.0 x 18.9 um (under
# the 25 um that was a condition up to then) read 349.5 ps at its pins at SS
# after the swap stage, against a 21.9 ps edge at its BUFx24 SLVT driver,
# since its routed tree, one branch a pin, took 100 ps of wire delay.
proc ::eco_split_fanout_net {net} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] || [[$driver getMaster] isSequential]
      || [[$driver getMaster] isBlock] || [llength $loads] <= 80} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_coordinate [lindex [$driver getLocation] [expr {$axis - 1}]]
  set low_middle [lindex [lindex $low [expr {[llength $low] / 2}]] $axis]
  set high_middle [lindex [lindex $high [expr {[llength $high] / 2}]] $axis]
  set far [expr {abs($driver_coordinate - $low_middle) > abs($driver_coordinate - $high_middle) ? $low : $high}]

  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_far"]
  set far_net [odb::dbNet_create $block "[$net getName]_far"]
  foreach iterm [$driver getITerms] {
    set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $copy_iterm connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      $copy_iterm connect $far_net
    }
  }
  set far_xs {}
  set far_ys {}
  foreach load $far {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $far_net
    lappend far_xs $x
    lappend far_ys $y
  }
  set middle [expr {[llength $far_xs] / 2}]
  $copy setLocation [lindex [lsort -integer $far_xs] $middle] [lindex [lsort -integer $far_ys] $middle]
  $copy setPlacementStatus PLACED
  puts [format "eco: %s (%s, %d loads over %.1f x %.1f um): %d loads to %s" [$net getName] \
    [[$driver getMaster] getName] [llength $loads] [expr {double($width) / [$block getDbUnitsPerMicron]}] \
    [expr {double($height) / [$block getDbUnitsPerMicron]}] [llength $far] [$copy getName]]
  return 1
}
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    lappend signal_nets $net
  }
}
set split_count 0
foreach net $signal_nets {
  incr split_count [eco_split_fanout_net $net]
}
puts "eco: $split_count nets of more than 80 loads split"

# Legalisation of new and resized cells alone
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]
      || [dict exists $::eco_moved $name]} {
    dict set changed_insts $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations_before $name] && [dict get $locations_before $name] ne [$inst getLocation]} {
    dict set changed_insts $name 1
  }
}

# Wires
# Every signal wire is destroyed and every net is routed again from its
# global-route guides: the routed guides of unchanged nets stay, and the
# incremental global route below gives guides to the nets that changed.
# Keeping the unchanged nets' wires did not converge: with their guides kept
# the router took up every net (run eco2, 1.78 million violations at 30% of
# its first iteration), and with their guides cleared it still counted
# 2.85 million violations at 60% of the first iteration on route12.
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [eco_net_pins $net]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $changed_insts [file dirname $pin]]} {
        set changed 1
        break
      }
    }
  }
  incr changed_nets $changed
}
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $changed_insts] cells new, resized or moved, $changed_nets nets changed; wires of all $destroyed routed nets destroyed"

# Power grid
# Built again from the floorplan's grid script once the signal wires are
# gone, so that a change of the grid reaches the routed database without a
# new floorplan. With the script unchanged it gives the same grid: rebuilt so
# on route12's final database, VDD and VSS had the same shapes by layer and
# the same IR drop (runs/eco5.rst).
proc ::eco_regrid {} {
  pdngen -ripup
  source $::env(PDN_TCL)
  pdngen
}
eco_regrid
global_connect

# Congestion left here goes on to detailed routing, whose result the routing
# checks judge: on the clean build's database (run clean1) the incremental
# router stopped with GRT-0232 after the splits. In incremental mode it
# writes no congestion report, and its GRT-0115 warning in the log is the
# only sign of congestion.
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Routing
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
# Antennas as the flow's routing step checks them: one repair round and a
# second detailed route if the check finds any
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Timing on the routed result
eco_extract 6_0_eco_after
eco_report after $port_names
set_case_analysis 1 [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
eco_crossing_hold routed
puts "eco: done in [expr {[clock seconds] - $start}] s"
