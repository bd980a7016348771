# Places the small netlist CASE_NETLIST in a die of 30 um and writes CASE_DEF
source flow/settings.tcl
foreach lef [kit_lefs] { read_lef $lef }
foreach lib [kit_libs $kit_corner] { read_liberty $lib }
read_verilog $::env(CASE_NETLIST)
link_design adp
initialize_floorplan -die_area {0 0 30 30} -core_area {1.08 1.08 28.92 28.92} -site $kit_site
set x 2000
foreach inst [[ord::get_db_block] getInsts] {
    $inst setLocation $x 13500
    $inst setPlacementStatus PLACED
    incr x 2000
}
write_def $::env(CASE_DEF)
