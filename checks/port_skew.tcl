# Clock arrival of the port registers against the mean, for one mode and corner
# Usage: SKEW_DB=X.odb SKEW_MODE=func SKEW_CORNER=SS [SKEW_SPEF=X.spef] [SKEW_PS=50]
#   openroad -exit -no_init checks/port_skew.tcl
# Without a SPEF, wires take placement parasitics.

set bar [expr {[info exists ::env(SKEW_PS)] ? $::env(SKEW_PS) : 50.0}]
set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
set db_file $::env(SKEW_DB)
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set label "$mode $corner"

proc give_up {message} {
  global label
  puts "FAIL inputs ($label): $message"
  puts "port_skew $label: FAIL"
  exit 1
}

foreach file [list $db_file constraints/$mode.sdc] {
  if {![file exists $file]} {
    give_up "$file not found"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  give_up "$spef not found"
}

# Views of the corner; the macros have a typical view only
suppress_message STA 1212
set platform $flow_home/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {![llength $found]} {
      give_up "no $corner Liberty for $group $vt"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $db_file

if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set source "extracted parasitics $spef"
} else {
  source $platform/setRC.tcl
  # Clock wires on M5, as the flow estimates them (flow/cts_pre.tcl); the
  # platform's default clock layer has nearly three times the resistance.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement parasitics"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register without an arrival in shift.
# The tree is the same with the enable free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
puts "port_skew $label: $db_file with $source, propagated clocks, bar $bar ps"

# Arrival of every flop, midway between early and late
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
array set arrival {}
array set clock_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_masters} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set clocks [get_property $pin clocks]
  if {$late eq "" || $early eq "" || [llength $clocks] != 1 || abs($late) > 1e20} {
    continue
  }
  set name [get_full_name $cell]
  set arrival($name) [expr {($late + $early) / 2.0}]
  set clock_of($name) [get_full_name $clocks]
}

# Port registers: the first flop behind an input and the last ahead of an output.
# scan_en and test_mode reach every flop and every macro, and are left out.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk scan_en test_mode}} {
    lappend inputs $port
  }
}
array set port_register {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [[$end vertex] pin]]
  if {$cell ne "" && [info exists arrival([get_full_name $cell])]} {
    set port_register([get_full_name $cell]) 1
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 64 -unique_paths_to_endpoint] {
  set cell [get_cells -quiet -of_objects [lindex [[$end path] pins] 0]]
  if {$cell ne "" && [info exists arrival([get_full_name $cell])]} {
    set port_register([get_full_name $cell]) 1
  }
}

# Each clock against its own mean
set failures 0
set clocks [lsort -unique [lmap name [array names clock_of] {set clock_of($name)}]]
if {![llength $clocks]} {
  give_up "no flop has a clock arrival"
}
foreach clock $clocks {
  set times {}
  foreach name [array names clock_of] {
    if {$clock_of($name) eq $clock} {
      lappend times $arrival($name)
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set worst_name ""
  set outside 0
  set count 0
  foreach name [array names port_register] {
    if {$clock_of($name) ne $clock} {
      continue
    }
    incr count
    set offset [expr {$arrival($name) - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {abs($offset) > $bar} {
      incr outside
    }
  }
  puts [format "  %s: %d flops, insertion delay min %.1f mean %.1f max %.1f ps" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  if {$count == 0} {
    puts "FAIL port_skew $label $clock: no port register found"
    incr failures
    continue
  }
  set verdict [expr {$outside ? "FAIL" : "PASS"}]
  puts [format "%s port_skew %s %s: %d port registers, worst %+.1f ps from the mean at %s, %d beyond %.0f ps" \
    $verdict $label $clock $count $worst $worst_name $outside $bar]
  if {$outside} {
    incr failures
  }
}

if {$failures} {
  puts "port_skew $label: FAIL"
  exit 1
}
puts "port_skew $label: PASS"
