# Netlist of the placed design for the equivalence check: no taps, and no scan outputs, which the
# RTL ties low
source flow/settings.tcl
source flow/lib.tcl

# The ECO's equivalence names its routed database
if {[info exists ::env(NETLIST_DB)]} {
    read_db $::env(NETLIST_DB)
} else {
    read_db $::env(FLOW_OUT)/3_3_place.odb
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells [list $fp_tap_cell] $::env(NETLIST_OUT)
