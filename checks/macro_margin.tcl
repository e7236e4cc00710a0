# Setup margin on every functional path into or out of a macro, at SS in func mode
# Usage: MARGIN_DB=X.odb [MARGIN_SPEF=SS.spef] [MARGIN_PS=50] openroad -exit -no_init checks/macro_margin.tcl
# Without a SPEF the database is taken as placed: ideal clocks and placement parasitics.

set margin [expr {[info exists ::env(MARGIN_PS)] ? $::env(MARGIN_PS) : 50.0}]
set db_file [expr {[info exists ::env(MARGIN_DB)] ? $::env(MARGIN_DB) : ""}]
set spef [expr {[info exists ::env(MARGIN_SPEF)] ? $::env(MARGIN_SPEF) : ""}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

proc give_up {message} {
  puts "FAIL inputs: $message"
  puts "macro_margin: FAIL"
  exit 1
}

if {$db_file eq "" || ![file exists $db_file]} {
  give_up "database '$db_file' not found"
}
if {$spef ne "" && ![file exists $spef]} {
  give_up "SPEF '$spef' not found"
}

# Slow corner views and the database
source [file join [file dirname [info script]] slow_corner.tcl]

# Parasitics and constraints as sign-off reads them
if {$spef ne ""} {
  source [file join [file dirname [info script]] read_extracted.tcl]
  read_extracted $spef
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  puts "macro_margin: $db_file with extracted parasitics $spef, propagated clocks"
} else {
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "macro_margin: $db_file with placement parasitics and ideal clocks (no final database or SPEF given)"
}

# Macro data pins
set macros [get_cells -quiet -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_64x64"]
set inputs {}
set outputs {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[sta::is_clock $pin]} {
      continue
    }
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
}
puts "macro_margin: [llength $macros] macros, [llength $inputs] data inputs, [llength $outputs] outputs, margin $margin ps"

# Worst slack at each pin: the check at an input, the worst path through an output
set failures 0
foreach side {into out_of} pins [list $inputs $outputs] {
  set worst ""
  set worst_pin ""
  set short 0
  set untimed 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      incr untimed
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
    if {$slack < $margin} {
      incr short
    }
  }
  set timed [expr {[llength $pins] - $untimed}]
  if {$timed == 0} {
    puts "FAIL paths_${side}_macros: no timed path"
    incr failures
    continue
  }
  set verdict [expr {$short ? "FAIL" : "PASS"}]
  puts [format "%s paths_%s_macros: worst slack %.1f ps at %s, %d of %d pins under %.0f ps, %d pins untimed" \
    $verdict $side $worst $worst_pin $short $timed $margin $untimed]
  if {$short} {
    incr failures
  }
}

if {$failures} {
  puts "macro_margin: FAIL"
  exit 1
}
puts "macro_margin: PASS"
