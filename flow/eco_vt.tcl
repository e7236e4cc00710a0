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

set ::vt_swapped {}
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
# more than 80 ps at SS (the specification's window), the chain takes the
# set of SLVT swaps that brings its worst pin nearest 75 ps. On run vt2
# three of the 18 pins led by 61.7 to 66.6 ps.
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

set mean [vt_register_mean]
dict for {top pins} $chains {
  set leads [vt_leads $pins $mean]
  set names [lmap pin $pins {get_full_name $pin}]
  if {[vt_distance $leads] <= 5.0} {
    continue
  }
  set cells [lmap cell [dict values [dict get $chain_cells $top]] {expr {[vt_twin $cell] eq "" ? [continue] : $cell}}]
  set best_mask 0
  set best [vt_distance $leads]
  for {set mask 1} {$mask < (1 << [llength $cells])} {incr mask} {
    set masters {}
    set bit 0
    foreach cell $cells {
      if {$mask & (1 << $bit)} {
        lappend masters $cell [$cell getMaster]
        $cell swapMaster [vt_twin $cell]
      }
      incr bit
    }
    set distance [vt_distance [vt_leads $pins $mean]]
    foreach {cell master} $masters {
      $cell swapMaster $master
    }
    if {$distance < $best - 0.05} {
      set best $distance
      set best_mask $mask
    }
  }
  set swapped {}
  set bit 0
  foreach cell $cells {
    if {$best_mask & (1 << $bit)} {
      vt_swap $cell macro_lead
      lappend swapped [$cell getName]
    }
    incr bit
  }
  puts [format "eco_vt: macro chain %s, leads %s ps; %s swapped, leads now %s ps" $top \
    [join [lmap lead $leads {format %.1f $lead}] /] [expr {[llength $swapped] ? [join $swapped {, }] : "nothing"}] \
    [join [lmap lead [vt_leads $pins $mean] {format %.1f $lead}] /]]
}
set mean_after [vt_register_mean]
set all_leads [vt_leads [vt_macro_clock_pins] $mean_after]
set outside [llength [lmap lead $all_leads {expr {$lead < 70.0 || $lead > 80.0 ? $lead : [continue]}}]]
puts [format "eco_vt: macro clock leads %.1f to %.1f ps, %d outside 70 to 80 ps (mean register arrival %.1f ps, %.1f ps before)" \
  [tcl::mathfunc::min {*}$all_leads] [tcl::mathfunc::max {*}$all_leads] $outside $mean_after $mean]
unset_case_analysis [get_ports {scan_en test_mode}]

# Setup
# Every cell of a failing data path, from the launching register's output to
# the endpoint, takes its SLVT twin. The clock tree and the registers keep
# theirs, so that skew and the macro lead stay as routed. Hold buffers on
# such a path are swapped too, and hold is read again below.
set target 2.0
set_case_analysis 0 [get_ports {scan_en test_mode}]
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max [expr {$target * 1e-12}] -group_path_count 100000 -endpoint_path_count 1]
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
unset_case_analysis [get_ports {scan_en test_mode}]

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
  set ends [find_timing_paths -path_delay min -slack_max [expr {$hold_target * 1e-12}] -group_path_count 100000 -endpoint_path_count 1]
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
