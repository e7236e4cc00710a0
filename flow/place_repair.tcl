# Setup repair with ideal clocks after legalisation
#
# Placement alone leaves the weak drivers that synthesis chose on long nets,
# and the pass-through outputs cross the die from the band north of the
# macros to the north edge (480 ps against a 420 ps budget at SS in run
# place6a). The repair sizes and buffers those paths before the clock tree,
# and is legalised again here. Hold waits for the tree.
#
# The flow SDC leaves scan_en and test_mode free, which times every scan
# enable pin at 1 GHz. Shift runs at 200 MHz, so this repair holds both at 0
# as func does; on run place9 the free enables started repair at -1,927 ps and
# it took 29 minutes. The case analysis is dropped again afterwards.

#
# Legalisation moves the repaired cells and cost the first placement of the
# collar-fence floorplan 4.6 ps (-45.5 ps at repair, -50.1 ps legalised), so
# a second, shorter repair follows the first legalisation.

estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "place_repair: scan_en and test_mode held at 0"
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports {scan_en test_mode}]
puts "place_repair: scan_en and test_mode free"
report_worst_slack -max
report_tns -max
