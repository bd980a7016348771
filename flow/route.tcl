# Detailed routing
source flow/settings.tcl
source flow/lib.tcl

open_routed_stage $::env(FLOW_OUT)/5_1_grt.odb
set out $::env(FLOW_OUT)

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $out/5_2_route.drc.rpt
check_antennas -report_file $out/5_2_route_antennas.rpt

save_stage 5_2_route
extract_stage 5_2_route
report_stage 5_2_route given
