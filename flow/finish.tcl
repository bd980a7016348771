# Fill and the final database, DEF and parasitics
source flow/settings.tcl
source flow/lib.tcl

open_routed_stage $::env(FLOW_OUT)/5_3_eco.odb
set out $::env(FLOW_OUT)

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final
extract_stage 6_final
report_stage 6_final given
report_clock_skew > $out/6_final.skew.txt
