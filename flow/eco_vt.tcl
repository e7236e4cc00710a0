# Threshold-voltage swaps on the routed database, run as the flow variant eco_vt
# What the post-route ECO and the load splitting leave is fixed here without
# routing: a cell and its SLVT twin differ only in their implant layers (the
# kit's LEF), so a swap keeps every wire and pin shape as routed and the
# extraction stays exact.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_vt_in.odb 6_0_vt_in.sdc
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
write_spef $::env(RESULTS_DIR)/6_0_vt_in.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_vt_in.spef
}

# Setup with the scan controls at 0 as in func and mbist, hold and slew as the flow checks them
proc ::vt_report {label} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set setup_ends [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set slew_limit [sta::max_slew_check_limit]
  set slew [expr {$slew_limit - [sta::max_slew_check_slack]}]
  puts [format "eco_vt %s: setup %.1f ps (TNS %.1f ps, %d endpoints), hold %.1f ps (%d endpoints)" \
    $label $setup $tns $setup_ends $hold $hold_ends]
  puts [format "eco_vt %s: %d pins over the slew limit, worst %.1f ps against %.1f ps" \
    $label [sta::max_slew_violation_count] $slew $slew_limit]
}
vt_report before

# SLVT twin of a standard cell, or nothing
proc ::vt_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL" || [$found getWidth] != [$master getWidth] || [$found getHeight] != [$master getHeight]} {
    return ""
  }
  return $found
}

# Every threshold-voltage flavour of a standard cell with its footprint, by
# suffix (R, L, SL), its own included; nothing for a macro
proc ::vt_flavours {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
    return {}
  }
  set flavours {}
  foreach suffix {R L SL} {
    set found [[ord::get_db] findMaster $stem$suffix]
    if {$found ne "NULL" && [$found getWidth] == [$master getWidth] && [$found getHeight] == [$master getHeight]} {
      dict set flavours $suffix $found
    }
  }
  return $flavours
}

set ::vt_swapped {}
# Swap to a named master, kept in the list of swaps with its first master
proc ::vt_swap_to {inst master reason} {
  if {$master eq [$inst getMaster]} {
    return 0
  }
  set name [$inst getName]
  set first [expr {[dict exists $::vt_swapped $name] ? [lindex [dict get $::vt_swapped $name] 0] : [[$inst getMaster] getName]}]
  if {$first eq [$master getName]} {
    dict unset ::vt_swapped $name
  } else {
    dict set ::vt_swapped $name [list $first [$master getName] $reason]
  }
  $inst swapMaster $master
  return 1
}
proc ::vt_swap {inst reason} {
  set twin [vt_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  dict set ::vt_swapped [$inst getName] [list [[$inst getMaster] getName] [$twin getName] $reason]
  $inst swapMaster $twin
  return 1
}

# Macro clock lead
# The buffers between a lane's clock gate and its macros clock nothing else,
# so their threshold voltage moves the macro clock pins alone. Where a pin
# of such a chain leads the mean clk register arrival by less than 70 ps or
# more than 80 ps at SS (the specification's window), each cell of the
# chain may take any flavour of its footprint (RVT, LVT or SLVT), and the
# set that leaves the fewest pins outside the window, and then brings the
# worst pin nearest 75 ps, is kept. On run vt2 three of the 18 pins led by
# 61.7 to 66.6 ps. On mend5 one chain's two pins led by 80.6 and 74.4 ps:
# with its three cells' SLVT twins alone (which only lead more) the set was
# empty and 80.6 ps stayed; a slower cell before a faster one shifts both
# pins by less than one swap's 9.5 ps.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The mean is taken as checks/macro_lead.tcl takes it, written again here so
# that the check stays independent of the stage it judges.
proc ::vt_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e20} {
      continue
    }
    set sum [expr {$sum + $value}]
    incr count
  }
  if {!$count} {
    error "eco_vt: no clk register has a late arrival"
  }
  return [expr {$sum / $count}]
}

proc ::vt_macro_clock_pins {} {
  set pins {}
  foreach macro [get_cells -quiet -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_64x64"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# A buffer whose every load is a macro clock pin or such a buffer
proc ::vt_macro_only {inst} {
  if {[dict exists $::vt_macro_only [$inst getName]]} {
    return [dict get $::vt_macro_only [$inst getName]]
  }
  set only 0
  set master [$inst getMaster]
  if {![$master isBlock] && [string match BUF* [$master getName]]} {
    set only 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        continue
      }
      if {![vt_macro_only $load]} {
        set only 0
        break
      }
    }
  }
  dict set ::vt_macro_only [$inst getName] $only
  return $only
}

set ::vt_macro_only {}
set chains {}
foreach pin [vt_macro_clock_pins] {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while 1 {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![vt_macro_only $driver]} {
      break
    }
    lappend cells $driver
    set iterm [$driver findITerm A]
  }
  if {![llength $cells]} {
    puts "eco_vt: [get_full_name $pin] has no clock buffer of its own"
    continue
  }
  set top [[lindex $cells end] getName]
  dict lappend chains $top $pin
  foreach cell $cells {
    dict set chain_cells $top [$cell getName] $cell
  }
}

proc ::vt_leads {pins mean} {
  lmap pin $pins {expr {$mean - [get_property $pin arrival_max_rise]}}
}

proc ::vt_distance {leads} {
  set worst 0.0
  foreach lead $leads {
    set worst [expr {max($worst, abs($lead - 75.0))}]
  }
  return $worst
}

proc ::vt_outside {leads} {
  llength [lmap lead $leads {expr {$lead < 70.0 || $lead > 80.0 ? $lead : [continue]}}]
}

set mean [vt_register_mean]
dict for {top pins} $chains {
  set leads [vt_leads $pins $mean]
  if {[vt_distance $leads] <= 5.0} {
    continue
  }
  # Each cell with its flavours; every combination is timed
  set cells {}
  set options {}
  foreach cell [dict values [dict get $chain_cells $top]] {
    set flavours [vt_flavours $cell]
    if {[dict size $flavours] > 1} {
      lappend cells $cell
      lappend options [list [$cell getMaster] {*}[lmap master [dict values $flavours] {expr {$master eq [$cell getMaster] ? [continue] : $master}}]]
    }
  }
  set originals [lmap cell $cells {$cell getMaster}]
  set best_choice [lrepeat [llength $cells] 0]
  set best [list [vt_outside $leads] [vt_distance $leads]]
  set choice [lrepeat [llength $cells] 0]
  while 1 {
    # Next combination, the first cell counting fastest
    set position 0
    while {$position < [llength $cells]} {
      set digit [expr {[lindex $choice $position] + 1}]
      if {$digit < [llength [lindex $options $position]]} {
        lset choice $position $digit
        break
      }
      lset choice $position 0
      incr position
    }
    if {$position == [llength $cells]} {
      break
    }
    foreach cell $cells option $options digit $choice {
      $cell swapMaster [lindex $option $digit]
    }
    set now [vt_leads $pins $mean]
    set score [list [vt_outside $now] [vt_distance $now]]
    if {[lindex $score 0] < [lindex $best 0]
        || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1] - 0.05)} {
      set best $score
      set best_choice $choice
    }
  }
  set swapped {}
  foreach cell $cells original $originals option $options digit $best_choice {
    $cell swapMaster $original
    if {$digit} {
      vt_swap_to $cell [lindex $option $digit] macro_lead
      lappend swapped "[$cell getName] to [[$cell getMaster] getName]"
    }
  }
  puts [format "eco_vt: macro chain %s, leads %s ps; %s, leads now %s ps" $top \
    [join [lmap lead $leads {format %.1f $lead}] /] [expr {[llength $swapped] ? [join $swapped {, }] : "nothing swapped"}] \
    [join [lmap lead [vt_leads $pins $mean] {format %.1f $lead}] /]]
}
set mean_after [vt_register_mean]
set all_leads [vt_leads [vt_macro_clock_pins] $mean_after]
set outside [vt_outside $all_leads]
puts [format "eco_vt: macro clock leads %.1f to %.1f ps, %d outside 70 to 80 ps (mean register arrival %.1f ps, %.1f ps before)" \
  [tcl::mathfunc::min {*}$all_leads] [tcl::mathfunc::max {*}$all_leads] $outside $mean_after $mean]
unset_case_analysis [get_ports {scan_en test_mode}]

# Setup
# Every cell of a failing data path, from the launching register's output to
# the endpoint, takes its SLVT twin. The clock tree and the registers keep
# theirs, so that skew and the macro lead stay as routed. Hold buffers on
# such a path are swapped too, and hold is read again below.
# Targets are in the session's time unit, ps: find_timing_paths reads
# -slack_max in that unit, so the 2e-12 that this stage gave it up to mend5
# held every round to paths under 0 ps.
set target 2.0
set_case_analysis 0 [get_ports {scan_en test_mode}]
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {$port eq "CLK"} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      if {[string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]} {
        continue
      }
      incr count [vt_swap $inst setup]
    }
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco_vt: setup round %d, %d endpoints under %.1f ps, %d cells swapped, worst now %.1f ps" \
    $round [llength $ends] $target $count $worst]
  if {$count == 0} {
    break
  }
}

# Registers of the paths left
# Where every data cell is swapped already and a path still misses the
# target, its capturing register takes its SLVT twin, for a shorter setup
# time, and its launching register too, for a shorter clock-to-output. A
# register's twin has the same clock pin, so the clock tree's timing moves
# by no more than that pin's capacitance. On mend5 two endpoints stayed at
# -0.9 and -0.2 ps with every data cell SLVT: their capturing registers
# were LVT SDFHx1 with 20.9 ps of setup time. Hold is read again below,
# and a register on a path that then misses hold is restored with the
# data cells.
# The path's pins run from its endpoint back through the launching
# register's clock pin and the clock tree to the clock port: the register
# is the first with a pin CLK, and the clock leaf the cell of the pin after.
proc ::vt_launch {end} {
  set pins [[$end path] pins]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[lindex [split [get_full_name $pin] /] end] eq "CLK"} {
      set launch [sta::sta_to_db_inst [$pin instance]]
      set leaf ""
      if {$index + 1 < [llength $pins]} {
        set leaf [sta::sta_to_db_inst [[lindex $pins [expr {$index + 1}]] instance]]
      }
      return [list $launch $leaf]
    }
  }
  return {"" ""}
}
set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
set count 0
foreach end $ends {
  set capture [sta::sta_to_db_inst [[$end pin] instance]]
  lassign [vt_launch $end] launch leaf
  foreach inst [list $capture $launch] {
    if {$inst ne "" && $inst ne "NULL" && [[$inst getMaster] isSequential]} {
      incr count [vt_swap $inst setup_register]
    }
  }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_vt: registers, %d endpoints under %.1f ps, %d registers swapped, worst now %.1f ps" \
  [llength $ends] $target $count $worst]
unset_case_analysis [get_ports {scan_en test_mode}]

# Launching clock leaves of the paths left
# Where a path still misses the target, the clock buffer that drives its
# launching register takes its SLVT twin, which clocks that leaf's
# registers earlier. Paths into the leaf lose what paths out of it gain, so
# the swap is kept only if func setup over the whole block gets better and
# hold stays at 1 ps or more at both corners. On mend5 the two endpoints
# left at -0.9 and -0.2 ps were launched 68 ps after their capture, from
# another leaf of lane 1's gated tree.
proc ::vt_worst {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [list $setup $hold]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
set leaves {}
puts "eco_vt: launching leaves, [llength $ends] endpoints under [format %.1f $target] ps"
foreach end $ends {
  lassign [vt_launch $end] launch leaf
  if {$leaf eq "" || $leaf eq "NULL"} {
    puts "eco_vt: [get_full_name [$end pin]] has no clock leaf on its path"
    continue
  }
  if {[string match BUF* [[$leaf getMaster] getName]]} {
    dict set leaves [$leaf getName] $leaf
  } else {
    puts "eco_vt: [get_full_name [$end pin]] is launched from [$launch getName] behind [$leaf getName] ([[$leaf getMaster] getName]), not a buffer"
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set kept 0
dict for {name leaf} $leaves {
  lassign [vt_worst] setup_before hold_before
  set old [$leaf getMaster]
  set twin [vt_twin $leaf]
  if {$twin eq ""} {
    puts "eco_vt: launching leaf $name ([$old getName]) has no SLVT twin"
    continue
  }
  $leaf swapMaster $twin
  lassign [vt_worst] setup_after hold_after
  if {$setup_after > $setup_before && $hold_after >= 1.0} {
    $leaf swapMaster $old
    vt_swap $leaf launch_leaf
    incr kept
    set verdict kept
  } else {
    $leaf swapMaster $old
    set verdict undone
  }
  puts [format "eco_vt: launching leaf %s to %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s" \
    $name [$twin getName] $setup_before $setup_after $hold_before $hold_after $verdict]
}

# Slew
# The driver of every pin over the limit takes its SLVT twin, which drives
# the same wire with a sharper edge.
set slew_count 0
set violators {}
set report $::env(RESULTS_DIR)/6_0_vt_slew.txt
sta::redirect_file_begin $report
report_check_types -max_slew -violators
sta::redirect_file_end
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
    lappend violators $name
  }
}
close $file
if {![llength $violators] && [sta::max_slew_violation_count]} {
  error "eco_vt: no slew pin read from $report, [sta::max_slew_violation_count] counted"
}
foreach name [lsort -unique $violators] {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_vt: slew pin $name not found"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    incr slew_count [vt_swap [sta::sta_to_db_inst [$driver instance]] slew]
  }
}
puts "eco_vt: [llength [lsort -unique $violators]] pins over the slew limit, $slew_count drivers swapped"

# Hold
# A swapped data cell on a path that now misses hold at either corner gets
# its old master back. The macro clock chains keep theirs.
set restored 0
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq "" || ![dict exists $::vt_swapped [$inst getName]]
        || [lindex [dict get $::vt_swapped [$inst getName]] 2] eq "macro_lead"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $::vt_swapped [$inst getName]] 0]]
    dict unset ::vt_swapped [$inst getName]
    incr restored
  }
}
puts "eco_vt: $restored swapped cells on paths under 0 ps hold restored"

# Hold, by slower twins
# Where hold still misses, the data cells of the path and its launching
# register step to the next slower flavour (SLVT to LVT, LVT to RVT), which
# keeps the footprint and every wire. A round's swaps that take func setup
# under its target are undone. The capturing register and the clock tree
# keep theirs. Clean2's ECO left one endpoint at -2.2 ps.
proc ::vt_slower {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return ""
  }
  set found [[ord::get_db] findMaster $slower]
  if {$found eq "NULL" || [$found getWidth] != [$master getWidth] || [$found getHeight] != [$master getHeight]} {
    return ""
  }
  return $found
}

proc ::vt_setup_through {inst} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -through [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $worst
}

set hold_target 1.0
set slowed 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  set changed {}
  foreach end $ends {
    set capture [[$end pin] instance]
    foreach pin [[$end path] pins] {
      if {[$pin instance] eq "" || [$pin instance] eq $capture} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set port [lindex [split [get_full_name $pin] /] end]
      if {$inst eq "NULL" || $inst eq "" || [dict exists $changed [$inst getName]]} {
        if {$port eq "CLK"} {
          break
        }
        continue
      }
      set slower [vt_slower $inst]
      if {$slower ne ""} {
        dict set changed [$inst getName] [list $inst [$inst getMaster]]
        $inst swapMaster $slower
      }
      if {$port eq "CLK"} {
        break
      }
    }
  }
  set kept 0
  dict for {name change} $changed {
    lassign $change inst old
    if {[vt_setup_through $inst] < $target} {
      $inst swapMaster $old
      continue
    }
    if {[dict exists $::vt_swapped $name]} {
      set first [lindex [dict get $::vt_swapped $name] 0]
    } else {
      set first [$old getName]
    }
    dict set ::vt_swapped $name [list $first [[$inst getMaster] getName] hold]
    incr kept
  }
  incr slowed $kept
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco_vt: hold round %d, %d endpoints under %.1f ps, %d cells slowed, %d undone for setup, worst now %.1f ps" \
    $round [llength $ends] $hold_target $kept [expr {[dict size $changed] - $kept}] $worst]
  if {$kept == 0} {
    break
  }
}

vt_report after
puts "eco_vt: [dict size $::vt_swapped] cells swapped ($slowed of them slowed for hold)"
set file [open $::env(REPORTS_DIR)/6_0_vt_swaps.txt w]
dict for {name swap} $::vt_swapped {
  puts $file "$name [join $swap { }]"
}
close $file

# Swaps onto the database as read
# Written after the extraction, the database came out with its routed wires
# rewritten (a DEF of a quarter of the lines), and its GDS lacked ten M2
# segments (sign-off's LVS on run vt1). So the swaps are made again on a
# fresh copy of the input, and that is written.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/6_0_vt_in.odb
set fresh_block [[$fresh getChip] getBlock]
dict for {name swap} $::vt_swapped {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster [lindex $swap 1]]
}
odb::write_db $fresh $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_vt: done in [expr {[clock seconds] - $start}] s"
