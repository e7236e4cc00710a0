# Power grid of gazelle_fpc
#
# Rails on M1 and M2, vertical M5 straps over the whole core and every macro
# (the macros' supplies are M4 stripes that only M5 reaches), M6 and M7
# straps, and an M8/M9 mesh that carries power alone.
#
# The M5 and M7 straps are placed one group at a time, from the pin edges
# found in the database. No strap of either layer, and so no via stack, comes
# within PIN_EDGE_CLEAR um (3.5) of a macro pin edge on either side, and a
# group is added on each side of that strip so that the rails beside the
# macro keep their feed. Straps 0.7 to 2 um from a pin edge left the router
# no way onto the pins in run route6 (DRT-0255), and cutting them afterwards
# thinned the grid at exactly the macros that draw the most (run ir1).
#
# Strap pitch from the tracks over one lane's four banks (66.9 um): M5 has
# 1,393 tracks at 0.048 um and M7 1,045 at 0.064 um, 2,438 in all. The collar
# channels send about 1,064 wires north over the banks and the pass-through
# adds 88, about 1,150 together. M5 pairs (2 x 0.12 um) every 2.7 um over the
# banks and M7 pairs (2 x 0.544 um) every 10.8 um take 11% of the M5 tracks
# and 15% of the M7 tracks there (checks/check_straps.tcl on run ir1's grid),
# which leaves about 2,120 tracks a lane for the 1,150 wires, 54%.
#
# M8 and M9 carry no signal, so they are as dense as the kit allows: pairs of
# 1.7 um straps 1.0 um apart every 5.4 um, the widest that the rule table's
# 1.0 um beside straps over 1 um wide leaves at this pitch (MAXWIDTH is
# 2.0 um). With the sources at bump sites 50 um apart, the spread from each
# bump through the mesh was most of the drop while the pairs stood every
# 21.6 um, and at SS 1.6 um straps left 2.69% on VDD at the east edge
# (runs/mend1.rst). TOP_STRAP_WIDTH and TOP_STRAP_SPACING set them for
# trials.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strips in front of the pin edges
source [file join [file dirname [info script]] pin_edges.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clear [expr {[info exists ::env(PIN_EDGE_CLEAR)] ? $::env(PIN_EDGE_CLEAR) : 3.5}]
set strips {}
foreach zone [::pin_edge_zones $block 0 [expr {round(0.5 * $dbu)}]] {
  lassign $zone name x0 y0 x1 y1
  set edge [expr {$x0 / double($dbu)}]
  lappend strips [list [expr {$edge - $clear}] [expr {$y0 / double($dbu)}] \
    [expr {$edge + $clear}] [expr {$y1 / double($dbu)}]]
}

# Centres of the first strap of each group (as add_pdn_stripe -offset takes
# them) from lo to hi at the given pitch, leaving out groups that enter a strip
# over the y range given and adding one beside each side of such a strip
proc ::strap_positions {lo hi pitch offset width group strips y0 y1} {
  set inside {}
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sy1 > $y0 && $sy0 < $y1} {
      lappend inside [list $sx0 $sx1]
    }
  }
  set half [expr {$width / 2.0}]
  set blocked {{x half group inside} {
    foreach strip $inside {
      if {$x - $half + $group > [lindex $strip 0] && $x - $half < [lindex $strip 1]} {
        return 1
      }
    }
    return 0
  }}
  set kept {}
  for {set x [expr {$lo + $offset}]} {$x - $half + $group <= $hi} {set x [expr {$x + $pitch}]} {
    if {![apply $blocked $x $half $group $inside]} {
      lappend kept $x
    }
  }
  set added {}
  foreach strip $inside {
    foreach x [list [expr {[lindex $strip 0] - $group + $half}] [expr {[lindex $strip 1] + $half}]] {
      if {$x - $half < $lo || $x - $half + $group > $hi || [apply $blocked $x $half $group $inside]} {
        continue
      }
      set near 0
      foreach other [concat $kept $added] {
        if {abs($other - $x) < $pitch / 4.0} {
          set near 1
        }
      }
      if {!$near} {
        lappend added $x
      }
    }
  }
  return [lsort -real [concat $kept $added]]
}

# Core grid
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_straps [::strap_positions $core_x0 $core_x1 5.4 0.3 0.12 0.312 $strips $core_y0 $core_y1]
foreach x $m5_straps {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr {$x - $core_x0}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_straps [::strap_positions $core_x0 $core_x1 10.8 1.0 0.544 1.344 $strips $core_y0 $core_y1]
foreach x $m7_straps {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 \
    -offset [expr {$x - $core_x0}] -number_of_straps 1
}
set top_width [expr {[info exists ::env(TOP_STRAP_WIDTH)] ? $::env(TOP_STRAP_WIDTH) : 1.7}]
set top_spacing [expr {[info exists ::env(TOP_STRAP_SPACING)] ? $::env(TOP_STRAP_SPACING) : 1.0}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart where the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the GDS wire rules, so its cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
puts [format "pdn: %d M5 and %d M7 strap pairs in the core, %.1f um clear of %d pin edges" \
  [llength $m5_straps] [llength $m7_straps] $clear [llength $strips]]

# Macro grids
# Every macro gets its own M5 straps at 2.7 um over its M4 supply stripes,
# clear of its own pin edge; the core grid's M6 and above carry them on. The
# halo is left and right only, so that the core straps come down to the
# first rails above the band (with 0.5 um there, the lowest rail above each
# bank had no via and was the worst point of the grid in run ir1).
#
# The row buffers (fakeregfile_64x64, 8.36 um wide with pins on the west
# edge) keep only 4.86 um east of their pin strip, where straps at 2.7 um gave
# two pairs, and on route12 lane 2's row buffer, at the die's east edge 47 um
# from the nearest VDD bump, was the grid's worst point (VDD 2.69%, run so12).
# Their straps stand at 0.9 um; grids differing only there, rebuilt
# on route12's routed database and solved as sign-off's IR check solves them
# (runs/eco5.rst), read 18.8 mV at 2.7 um, 16.6 at 1.35, 16.0 at 1.08 and
# 15.7 mV (2.24%) at 0.9 um; M7 straps at a plain 10.8 um pitch instead (34
# pairs for 40, none moved beside the strips) read 31.2 mV. At SS a row
# buffer draws 5.4 mW, and its straps are 0.216 um wide (the next width of
# the M5 rule table after 0.12), which doubles the cuts to its M4 pin
# stripes and to M6 (ROW_BUFFER_STRAP_WIDTH sets it for trials).
set row_buffer_pitch 0.9
set row_buffer_width [expr {[info exists ::env(ROW_BUFFER_STRAP_WIDTH)] ? $::env(ROW_BUFFER_STRAP_WIDTH) : 0.216}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set pitch 2.7
  set width 0.12
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set pitch $row_buffer_pitch
    set width $row_buffer_width
  }
  set straps [::strap_positions $x0 $x1 $pitch 0.6 $width [expr {2 * $width + 0.072}] $strips \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  # -instances takes a regular expression, unanchored, and the name holds
  # escaped brackets; the tie cells beside a macro share its name as a prefix
  set pattern "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"
  set grid "macro_[$inst getId]"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] \
    -halo {0.5 0 0.5 0}
  foreach x $straps {
    add_pdn_stripe -grid $grid -layer M5 -width $width -spacing 0.072 -pitch $pitch \
      -offset [expr {$x - $x0}] -number_of_straps 1
  }
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
