# Global routing of the clock-tree placement, repair on its wires, antennas
source flow/settings.tcl
source flow/lib.tcl

open_routed_stage $::env(FLOW_OUT)/4_cts.odb
set out $::env(FLOW_OUT)
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes a congestion report only where there is congestion
file delete -force $out/5_1_grt_congestion.rpt $out/5_1_grt_congestion_incremental.rpt
global_route -verbose -congestion_report_file $out/5_1_grt_congestion.rpt
report_stage 5_1_grt_before_repair global_routing

# Repair on the global routes, then the moved cells' nets routed again
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_incremental.rpt
global_connect
check_placement -verbose

# Antennas
# The kit's LEF states no antenna rules and has no diode: bridges alone could mend a violation
set antennas [check_antennas -report_file $out/5_1_grt_antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $out/5_1_grt_antennas.rpt]
}
puts "Antenna violations: $antennas"

report_stage 5_1_grt global_routing
save_stage 5_1_grt
