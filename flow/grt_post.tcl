# After global routing and its repair: scan_en and test_mode free again (held
# at 0 by flow/grt_pre.tcl for the stage's repair), and hold repaired with
# them free, so that the shift paths keep their hold margin (DR6). The moved
# and new cells' nets are routed again incrementally.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
