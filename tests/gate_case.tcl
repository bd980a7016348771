# A small placed block with a memory and a power grid, for the gates of flow/check_placed.tcl.
# CASE_NETLIST is placed in a 40 x 60 um die and written to the database CASE_DB, with the fault CASE_FAULT.
source flow/settings.tcl
foreach lef [kit_lefs] { read_lef $lef }
read_verilog $::env(CASE_NETLIST)
link_design adp
initialize_floorplan -die_area {0 0 40.176 60.21} -core_area {1.08 1.08 39.096 59.13} -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set fault $::env(CASE_FAULT)

proc place_macro {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x [expr {round(1.08 * $dbu)}]
set y [expr {round(1.08 * $dbu)}]
place_macro memory $x $y R0
switch $fault {
    macro_turned { place_macro memory $x $y R180 }
    macro_off_grid { place_macro memory [expr {$x + 1}] $y R0 }
    macro_outside { place_macro memory [expr {$x - 2 * $dbu}] $y R0 }
    macro_overlap { place_macro second_memory [expr {$x + 4 * $dbu}] [expr {$y + 10 * $dbu}] R0 }
}
if {$fault ne "macro_overlap" && [$block findInst second_memory] ne "NULL"} {
    place_macro second_memory [expr {round(20.0 * $dbu)}] $y MY
}

# Cells in a row above the memories, legalized
set column [expr {round(12.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    $inst setLocation $column [expr {round(50.0 * $dbu)}]
    $inst setPlacementStatus PLACED
    incr column [expr {round(0.054 * $dbu)}]
}
detailed_placement

# Grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fake.*} -halo {2.16 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# Supply faults: a pin off its net, or a cell half a row off the rails
set cell [$block findInst west]
switch $fault {
    supply_pin { [$cell findITerm VDD] disconnect }
    supply_rail {
        lassign [$cell getLocation] cell_x cell_y
        $cell setLocation $cell_x [expr {$cell_y + round(0.135 * $dbu)}]
    }
}

# The kit's grid is one database unit, so no place is off it: the case takes a coarser one
if {$fault eq "macro_off_grid"} { [ord::get_db_tech] setManufacturingGrid 5 }

write_db $::env(CASE_DB)
