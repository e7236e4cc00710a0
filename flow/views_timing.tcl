# Late and early Liberty models of gazelle_fpc for one mode at one corner
# Usage: VIEW_MODE=func|mbist|shift VIEW_CORNER=SS|TT|FF FLOW_RESULTS=... VIEWS=... openroad -exit -no_init flow/views_timing.tcl
# With several corners loaded in one session the fast model took the slow
# clock-to-output, so every corner gets a session of its own.

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set work $views/work
file mkdir $work

# Views of the corner
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Routed design with the flow's extraction
read_db $::env(FLOW_RESULTS)/6_final.odb
read_spef $::env(FLOW_RESULTS)/6_final.spef

# Mode constraints without the input drivers
# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written from a copy of the mode SDC without set_driving_cell,
# and the top adds its own drivers. The drivers come back before the port
# constraints are written.
set file [open constraints/$mode.sdc]
set drivers {}
set kept {}
foreach line [split [read $file] \n] {
  if {[string match set_driving_cell* $line]} {
    lappend drivers $line
  } else {
    lappend kept $line
  }
}
close $file
if {![llength $drivers]} {
  error "views: constraints/$mode.sdc sets no driving cell"
}
set undriven $work/${mode}_${corner}_undriven.sdc
set file [open $undriven w]
puts $file [join $kept \n]
close $file
set ::clock_tree_built 1
read_sdc $undriven

# Timing model as OpenSTA writes it
# write_timing_model gives the ports, their capacitances and the arcs, but it
# keeps one clock-to-output arc an output, from the late arrivals, for hold
# too, and times every arc from ideal edges at the pins. Its model goes to the
# work folder, and the tables are filled again below from flat timing.
set written $work/${mode}_${corner}_written.lib
write_timing_model -library_name gazelle_fpc_${mode}_$corner -cell_name gazelle_fpc $written

# Port constraints as read, drivers included
foreach line $drivers {
  eval $line
}
write_sdc -no_timestamp $work/${mode}_$corner.sdc

# Clock arrival at the register that each budget counts from
# The mode SDC names the register nearest the mean arrival as the reference
# of every port delay. A -max delay takes its late arrival and a -min delay
# its early one, so both are kept, drivers
# included, for the port constraints. The models carry no derates, so
# neither do these arrivals.
unset_timing_derate
sta::worst_slack_cmd max

# This session read the mode SDC without its drivers, and the register it
# picked then lay 0.9 ps off the one that flat timing with the drivers picks
# (run views14), so the register is picked again.
array unset ::clock_arrival::chosen
foreach clock {clk reg_clk} {
  at_mean_arrival $clock
}
set file [open $work/arrival_${mode}_$corner.txt w]
foreach clock {clk reg_clk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    error "views: constraints/$mode.sdc counts $clock's budgets from [llength $chosen] registers"
  }
  set vertex [lindex [$::clock_arrival::chosen([lindex $chosen 0]) vertices] 0]
  set times {}
  foreach side {min max} {
    set found [dict filter [::clock_arrival::edges $vertex rise $side] key "$clock * rise"]
    if {[dict size $found] != 1} {
      error "views: no single rising $side arrival of $clock at the reference register"
    }
    lappend times [format %.1f [sta::time_sta_ui [lindex [dict values $found] 0]]]
  }
  puts $file "$clock {$times}"
}
close $file

# Ports, capacitances, arcs and tables of the written model
set file [open $written]
set lines [split [read -nonewline $file] \n]
close $file
set pin ""
set type ""
set capacitance [dict create]
set arcs {}
set tables [dict create]
foreach line $lines {
  if {[regexp {^\s*(bus|cell) ?\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*capacitance : (\S+);} $line -> value]} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    if {$type in {rising_edge setup_rising hold_rising}} {
      lappend arcs [list $pin $related $type]
    } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
      error "views: the written model has a $type arc at $pin, which this script does not fill"
    }
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
  } elseif {$pin ne "" && $type eq "rising_edge" && [regexp {^\s*values\("([^"]+)"\)} $line -> series]} {
    dict set tables [list $pin $related $type $table] [list $index [split $series ,]]
  }
}

# Driver delay at a pin as a top times it
# A top puts the mode SDC's driving cell on the model pin's capacitance as a
# lumped load, and OpenSTA counts the cell's delay at that load less its delay
# at none. Flat timing puts the same cell on the pin's routed net and adds the
# wire to the first cells, which is the block's own delay, so every arc below
# counts from the lumped figure.
if {[llength $drivers] != 1 || ![regexp {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} \
    [string trim [lindex $drivers 0]] -> driver_cell driver_pin]} {
  error "views: constraints/$mode.sdc drives its inputs in a way that this script does not read: $drivers"
}
set driver_tables {}
foreach path [glob $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib*] {
  set file [open $path rb]
  set text [read $file]
  close $file
  if {[string match *.gz $path]} {
    set text [zlib gunzip $text]
  }
  set start [string first "cell ($driver_cell)" $text]
  if {$start < 0} {
    continue
  }
  set start [string first "pin ($driver_pin)" $text $start]
  foreach table {cell_rise cell_fall} rf {rise fall} {
    set at [string first "$table (" $text $start]
    set body [string range $text $at [string first "\}" $text $at]]
    if {![regexp {index_1 \("([^"]+)"\).*index_2 \("([^"]+)"\).*values \((.*)} $body -> slews caps rows]} {
      error "views: no $table table of $driver_cell in $path"
    }
    set rows [lmap row [regexp -all -inline {"[^"]+"} $rows] {split [string trim $row {"}] ,}]
    dict set driver_tables $rf [list [split $slews ,] [split $caps ,] $rows]
  }
  break
}
if {![dict size $driver_tables]} {
  error "views: $driver_cell not found in the $corner Liberty"
}

# Linear in each index, and beyond the ends, as OpenSTA reads a table
proc segment {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && $value > [lindex $axis $index+1]} {incr index} {}
  set low [lindex $axis $index]
  return [list $index [expr {($value - $low) / ([lindex $axis $index+1] - $low)}]]
}

proc driver_delay {rf cap} {
  lassign [dict get $::driver_tables $rf] slews caps rows
  lassign [segment $slews 0.0] row slew_fraction
  set delays {}
  foreach load [list $cap 0.0] {
    lassign [segment $caps $load] column cap_fraction
    set pair {}
    foreach values [lrange $rows $row $row+1] {
      set low [lindex $values $column]
      lappend pair [expr {$low + $cap_fraction * ([lindex $values $column+1] - $low)}]
    }
    lappend delays [expr {[lindex $pair 0] + $slew_fraction * ([lindex $pair 1] - [lindex $pair 0])}]
  }
  return [expr {[lindex $delays 0] - [lindex $delays 1]}]
}

# Setup and hold at each input from flat paths
# As in write_timing_model, a constraint is the data delay from the pin less
# the clock delay from the clock pin, plus the register's own margin, at the
# worst endpoint of the clock. Both delays now start from the pins as a top
# times them, with the driver's slew.
set values [dict create]
set unfilled {}
foreach arc $arcs {
  lassign $arc pin related type
  if {$type eq "rising_edge"} {
    continue
  }
  set side [expr {$type eq "setup_rising" ? "max" : "min"}]
  foreach rf {rise fall} {
    set found {}
    foreach end [find_timing_paths -${rf}_from [get_ports $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_check] || [sta::get_name [$end target_clk]] ne $related} {
        continue
      }
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start - [driver_delay $rf [dict get $capacitance $pin]]}]
      set clock [expr {[sta::time_sta_ui [$end target_clk_delay]] - [driver_delay rise [dict get $capacitance $related]]}]
      set margin [sta::time_sta_ui [$end margin]]
      lappend found [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
    }
    if {[llength $found]} {
      dict set values [list $pin $related $type ${rf}_constraint] [list [tcl::mathfunc::max {*}$found]]
    } else {
      lappend unfilled "$pin $type $rf"
    }
  }
}

# Clock-to-output arcs from the flat arrivals at the mode's output load
# Each written table is moved, as a whole, to the late or the early arrival
# and slew that flat timing gives at the port with the mode SDC's load. The
# top reads a table at that load plus the pin's own capacitance, so the model
# holds exactly there, and other loads follow the driver cell's table as
# write_timing_model drew it. Flat timing with other loads on the ports could
# not fill the tables: after set_load on an output with extracted
# parasitics, OpenSTA kept the old arrival for smaller loads and dropped the
# port net's wire for larger ones.
set output_load ""
foreach line $kept {
  regexp {^set_load (\S+) \[all_outputs\]$} [string trim $line] -> output_load
}
if {![string is double -strict $output_load]} {
  error "views: constraints/$mode.sdc gives no single set_load on all outputs"
}
sta::worst_slack_cmd max
set outputs 0
dict for {key written_table} $tables {
  lassign $key pin related type table
  lassign $written_table index series
  set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
  set vertex [lindex [[sta::get_port_pin [get_ports $pin]] vertices] 0]
  set edge [sta::time_sta_ui [[sta::find_clock $related] time rise]]
  lassign [segment $index [expr {[dict get $capacitance $pin] + $output_load}]] column fraction
  set low [lindex $series $column]
  set written_value [expr {$low + $fraction * ([lindex $series $column+1] - $low)}]
  foreach model {late early} side {max min} {
    if {[string match *transition $table]} {
      set flat_value [sta::time_sta_ui [$vertex slew $rf $side]]
    } else {
      set arrivals {}
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^} [$path tag] -> clock] && $clock eq $related} {
          lappend arrivals [expr {[sta::time_sta_ui [$path arrival]] - $edge}]
        }
      }
      $paths finish
      if {![llength $arrivals]} {
        error "views: no $side $rf arrival of $related at $pin in flat timing"
      }
      set flat_value [expr {[tcl::mathfunc::$side {*}$arrivals] - [driver_delay rise [dict get $capacitance $related]]}]
    }
    set shift [expr {$flat_value - $written_value}]
    dict set values $model $key [lmap value $series {expr {max(1.0, $value + $shift)}}]
  }
  incr outputs
}

# Late and early models
# Both carry the same setup and hold constraints; the late one has the late
# clock-to-output arcs and slews, the early one the early ones.
proc write_model {lines library values path} {
  set file [open $path w]
  set pin ""
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*(bus|cell) ?\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
    } elseif {[regexp {^(\s*)values\(} $line -> indent] && [dict exists $values [list $pin $related $type $table]]} {
      set series [dict get $values [list $pin $related $type $table]]
      set line "${indent}values(\"[join [lmap value $series {format %.5f $value}] ,]\");"
    }
    puts $file $line
  }
  close $file
}

set constraints [dict filter $values key {* * *_rising *}]
write_model $lines gazelle_fpc_${mode}_$corner [dict merge $constraints [dict get $values late]] \
  $views/gazelle_fpc_${mode}_$corner.lib
write_model $lines gazelle_fpc_${mode}_${corner}_early [dict merge $constraints [dict get $values early]] \
  $views/gazelle_fpc_${mode}_${corner}_early.lib
puts "views: gazelle_fpc_${mode}_$corner, late and early, [dict size $constraints] constraints and\
  [expr {$outputs / 4}] outputs from flat timing, [llength $unfilled] constraints as written (no flat path)[expr {[llength $unfilled] ? ": [lrange $unfilled 0 4]" : ""}]"
