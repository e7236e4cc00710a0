# Sign-off's extracted parasitics for the checks that time the routed design;
# sourced after slow_corner.tcl, with give_up defined by the check.
#
# Sign-off writes its SPEF with '|' as the hierarchy divider. Read with that
# divider, the names of the flat database that hold a '/' (the lanes' clock
# tree buffers, such as clkbuf_leaf_12_g_lane[1].u_lane/gated_clk) were not
# found, 1,901 drivers stayed unannotated, and the macro clock lead read
# about 40 ps low on route12 (runs/route12.rst). Read with '/', only the
# clock tree's dummy loads (clkload*, no fanout) and input ports stay
# unannotated; any other unannotated driver fails the check.
proc read_extracted {spef} {
  sta::set_path_divider /
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  set dummy 0
  foreach line [split $text "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} {
      continue
    }
    if {[string match clkload*/Y $pin]} {
      incr dummy
      continue
    }
    if {[llength [get_ports -quiet $pin]]} {
      continue
    }
    lappend missing $pin
  }
  if {[llength $missing]} {
    give_up "[llength $missing] drivers without parasitics from $spef, first: [lrange $missing 0 4]"
  }
  puts "parasitics: $spef read; unannotated only $dummy clock-tree dummy loads and input ports"
}
