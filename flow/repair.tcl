# Repair of slew, load and timing on the stitched placement, then detailed placement
source flow/settings.tcl
source flow/lib.tcl

open_stage $::env(FLOW_OUT)/3_2_scan_stitch.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
estimate_parasitics -placement

repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilization

detailed_placement
check_placement -verbose

report_stage 3_3_place
save_stage 3_3_place
