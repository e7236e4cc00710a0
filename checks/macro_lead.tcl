# Macro clock lead over the mean register arrival, at SS in func mode
# Usage: LEAD_DB=6_final.odb LEAD_SPEF=SS.spef [LEAD_MIN_PS=70] [LEAD_MAX_PS=80] openroad -exit -no_init checks/macro_lead.tcl
#
# The lead is the mean late arrival of the clk registers' clock pins less the
# late arrival at a macro's clock pin, with sign-off's slow-corner parasitics,
# the func constraints and propagated clocks. The window is the
# specification's (Clock tree).

set lead_min [expr {[info exists ::env(LEAD_MIN_PS)] ? $::env(LEAD_MIN_PS) : 70.0}]
set lead_max [expr {[info exists ::env(LEAD_MAX_PS)] ? $::env(LEAD_MAX_PS) : 80.0}]
set db_file [expr {[info exists ::env(LEAD_DB)] ? $::env(LEAD_DB) : ""}]
set spef [expr {[info exists ::env(LEAD_SPEF)] ? $::env(LEAD_SPEF) : ""}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

proc give_up {message} {
  puts "FAIL inputs: $message"
  puts "macro_lead: FAIL"
  exit 1
}

if {$db_file eq "" || ![file exists $db_file]} {
  give_up "database '$db_file' not found"
}
if {$spef eq "" || ![file exists $spef]} {
  give_up "SPEF '$spef' not found; the lead is judged on extracted parasitics only"
}

# Slow corner views and the database
source [file join [file dirname [info script]] slow_corner.tcl]

# Parasitics and constraints as sign-off reads them
source [file join [file dirname [info script]] read_extracted.tcl]
read_extracted $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "macro_lead: $db_file with extracted parasitics $spef, propagated clocks"

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Mean over the clk registers, macros left out
set sum 0.0
set registers 0
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
    continue
  }
  set value [late_arrival $pin]
  if {$value eq ""} {
    incr unclocked
    continue
  }
  set sum [expr {$sum + $value}]
  incr registers
}
if {$registers == 0} {
  give_up "no clk register has a late arrival"
}
set mean [expr {$sum / $registers}]
puts [format "macro_lead: mean late arrival %.1f ps over %d clk registers, %d without an arrival" \
  $mean $registers $unclocked]

# Every clock pin of each macro (the row buffer has a read and a write clock)
set macros [get_cells -quiet -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_64x64"]
if {![llength $macros]} {
  give_up "no macro in the database"
}
set leads {}
set missing {}
foreach macro $macros {
  set clock_pins {}
  foreach pin [get_pins -of_objects $macro] {
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    lappend missing "[get_full_name $macro] (no clock pin)"
  }
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      lappend missing $name
      continue
    }
    set lead [expr {$mean - $arrival}]
    lappend leads [list $name $lead]
    puts [format "macro_lead: %-40s %s %.1f ps" $name [get_property $macro ref_name] $lead]
  }
}
if {[llength $missing]} {
  puts "FAIL macro_clock_pins: no clk arrival at [join $missing {, }]"
}

set sorted [lsort -real -index 1 $leads]
set outside 0
foreach entry $leads {
  set lead [lindex $entry 1]
  if {$lead < $lead_min || $lead > $lead_max} {
    incr outside
  }
}
set verdict [expr {$outside || [llength $missing] ? "FAIL" : "PASS"}]
if {[llength $leads]} {
  puts [format "%s macro_lead: %.1f ps (%s) to %.1f ps (%s) over %d macro clock pins, %d outside %.0f to %.0f ps" \
    $verdict [lindex $sorted 0 1] [lindex $sorted 0 0] [lindex $sorted end 1] [lindex $sorted end 0] \
    [llength $leads] $outside $lead_min $lead_max]
}
if {$verdict eq "FAIL"} {
  puts "macro_lead: FAIL"
  exit 1
}
puts "macro_lead: PASS"
