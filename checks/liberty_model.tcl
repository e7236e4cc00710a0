# Liberty model against the block's own flat timing, port by port
# Usage: MODEL_SIDE=flat|model MODEL_MODE=func MODEL_CORNER=SS MODEL_VIEWS=views/ MODEL_DB=6_final.odb \
#   MODEL_WORK=dir [MODEL_TOLERANCE_PS=5] openroad -exit -no_init checks/liberty_model.tcl
# The flat side runs first and writes each port's slacks; the model side
# times the model in a wrapper, compares and gives the verdict.
#
# Both sides leave out the 5% derates: write_timing_model sets them aside
# while it writes the arcs, so the model is a view without on-chip
# variation, and the top applies its own.

set side $::env(MODEL_SIDE)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set views $::env(MODEL_VIEWS)
set work $::env(MODEL_WORK)
set tolerance [expr {[info exists ::env(MODEL_TOLERANCE_PS)] ? $::env(MODEL_TOLERANCE_PS) : 5.0}]
set flat_file $work/flat_${mode}_$corner.txt
set wrapper $work/wrapper.v

proc give_up {message} {
  puts "FAIL inputs: $message"
  puts "liberty_model: FAIL"
  exit 1
}

# Standard cells of the corner, for the drivers and the flat netlist
suppress_message STA 1212
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {![llength $found]} {
      give_up "no $corner Liberty for $group $vt"
    }
    read_liberty [lindex $found 0]
  }
}

# Ports compared: both streams, the pass-through bus and the register port
proc compared {} {
  set ports {}
  foreach port [get_ports {s_axis_* m_axis_* pt_in_* pt_out_* reg_*}] {
    if {[get_full_name $port] ni {reg_clk reg_rst_n}} {
      lappend ports $port
    }
  }
  return $ports
}

proc group_of {name} {
  switch -glob $name {
    s_axis_* - m_axis_* { return stream }
    pt_* { return passthrough }
    default { return register }
  }
}

# Worst slack of the paths from an input or to an output, or "untimed"
# The pin's own slack property gave -2,049 ps on the unread register write
# data bits, which have no path at all, so the paths are searched instead.
proc slack_of {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return untimed
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
  return [format %.2f $worst]
}

if {$side eq "flat"} {
  set db_file $::env(MODEL_DB)
  set spef $views/gazelle_fpc_$corner.spef
  foreach path [list $db_file $spef] {
    if {![file exists $path]} {
      give_up "'$path' not found"
    }
  }
  file mkdir $work
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_db $db_file
  read_spef $spef

  # The mode's own constraints, derates left out
  set file [open constraints/$mode.sdc]
  set kept [lmap line [split [read $file] \n] {expr {[string match set_timing_derate* $line] ? [continue] : $line}}]
  close $file
  set sdc $work/${mode}_${corner}_nominal.sdc
  set file [open $sdc w]
  puts $file [join $kept \n]
  close $file
  set ::clock_tree_built 1
  read_sdc $sdc

  set file [open $flat_file w]
  foreach port [compared] {
    puts $file "[get_full_name $port] [slack_of $port max] [slack_of $port min]"
  }
  close $file
  puts "liberty_model: flat slacks of [llength [compared]] ports, $mode at $corner, in $flat_file"

  # Wrapper that instantiates the model with the block's own ports
  set buses [dict create]
  set singles {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set top [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
      dict set buses $base [list $direction $top]
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
      lappend singles [list $name $direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {base entry} $buses {
    lappend declarations "  [lindex $entry 0] \[[lindex $entry 1]:0\] $base;"
    lappend connections "    .$base\($base\)"
  }
  foreach entry $singles {
    lappend declarations "  [lindex $entry 1] [lindex $entry 0];"
    lappend connections "    .[lindex $entry 0]\([lindex $entry 0]\)"
  }
  set names [concat [dict keys $buses] [lmap entry $singles {lindex $entry 0}]]
  set file [open $wrapper w]
  puts $file "module gazelle_fpc_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  gazelle_fpc u_block ("
  puts $file [join $connections ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
  exit 0
}

# Model side
# The late model times max paths and the early one min paths, as a top
# reads the pair.
set model $views/gazelle_fpc_${mode}_$corner.lib
set early $views/gazelle_fpc_${mode}_${corner}_early.lib
set tech_lef [file dirname $lib_dir]/../lef/asap7_tech_1x_201209.lef
foreach path [list $model $early $flat_file $wrapper $views/gazelle_fpc_$mode.sdc $views/gazelle_fpc.lef $tech_lef] {
  if {![file exists $path]} {
    give_up "'$path' not found"
  }
}

# The wrapper links through the views' own abstract
read_lef $tech_lef
read_lef $views/gazelle_fpc.lef
read_liberty -max $model
read_liberty -min $early
read_verilog $wrapper
link_design gazelle_fpc_wrapper
set gazelle_fpc_corner $corner
read_sdc $views/gazelle_fpc_$mode.sdc

set flat [dict create]
set file [open $flat_file]
foreach line [split [read -nonewline $file] \n] {
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $file
puts "liberty_model: $model and $early in a wrapper against the flat slacks of $flat_file, tolerance $tolerance ps"

# Port by port, setup (max) and hold (min)
set failures 0
set one_sided {}
set listing [dict create]
foreach group {stream passthrough register} {
  foreach check {setup hold} index {0 1} side {max min} {
    set worst 0.0
    set worst_port ""
    set over 0
    set compared 0
    foreach port [compared] {
      set name [get_full_name $port]
      if {[group_of $name] ne $group} {
        continue
      }
      if {![dict exists $flat $name]} {
        lappend one_sided "$name $check (not in the flat run)"
        continue
      }
      set flat_slack [lindex [dict get $flat $name] $index]
      set model_slack [slack_of $port $side]
      dict set listing $name $check "$flat_slack $model_slack"
      if {$flat_slack eq "untimed" || $model_slack eq "untimed"} {
        if {$flat_slack ne $model_slack} {
          lappend one_sided "$name $check (flat $flat_slack, model $model_slack)"
        }
        continue
      }
      incr compared
      set difference [expr {$model_slack - $flat_slack}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port "$name (flat $flat_slack, model $model_slack)"
      }
      if {abs($difference) > $tolerance} {
        incr over
      }
    }
    set rule ${group}_$check
    if {$compared == 0} {
      puts "FAIL $rule: no port timed on both sides"
      incr failures
    } elseif {$over} {
      puts [format "FAIL %s: %d of %d ports off by more than %.1f ps, worst %+.2f ps at %s" \
        $rule $over $compared $tolerance $worst $worst_port]
      incr failures
    } else {
      puts [format "PASS %s: %d ports within %.1f ps, worst %+.2f ps at %s" $rule $compared $tolerance $worst $worst_port]
    }
  }
}

# Both sides' slacks, port by port
set file [open $work/compare_${mode}_$corner.txt w]
puts $file "# port, setup flat and model, hold flat and model (ps)"
dict for {name checks} $listing {
  puts $file [join [list $name {*}[lmap check {setup hold} {expr {[dict exists $checks $check] ? [dict get $checks $check] : "- -"}}]]]
}
close $file

# A port that only one side times
if {[llength $one_sided]} {
  puts "FAIL timed_ports: [llength $one_sided] port checks timed on one side only, first: [lrange $one_sided 0 2]"
  incr failures
} else {
  puts "PASS timed_ports: every compared port is timed on both sides or on neither"
}

if {$failures} {
  puts "liberty_model: FAIL"
  exit 1
}
puts "liberty_model: PASS"
