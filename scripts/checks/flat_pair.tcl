# Chain paths between two abutted adp copies at one corner, timed flat or with the macro's Liberty view.
# Run from the repository's root by scripts/checks/flat_pair.py, which sets PAIR_MODE (flat or views),
# PAIR_CORNER (SS, TT or FF), PAIR_NETLIST, PAIR_SPEF, PAIR_TOP_SPEF, PAIR_LIB, PAIR_OUT and PAIR_CHAIN_PINS,
# the number of west chain pins in the LEF abstract.
source flow/settings.tcl
set mode $::env(PAIR_MODE)
set corner $::env(PAIR_CORNER)

# One corner a session: read for a named corner, the second copy's SPEF would drop the first's
if {$mode eq "flat"} {
    foreach lib [kit_libs $corner] { read_liberty $lib }
    read_verilog $::env(PAIR_NETLIST)
} elseif {$mode eq "views"} {
    read_liberty $::env(PAIR_LIB)
} else {
    error "PAIR_MODE is flat or views, not $mode"
}
read_verilog scripts/checks/adp_pair.v
link_design adp_pair
set_cmd_units -time ps -capacitance fF

# Each copy's own nets, then the nets that join the copies' ports, built from both halves
if {$mode eq "flat"} {
    foreach copy {u_west u_east} { read_spef -path $copy $::env(PAIR_SPEF) }
    read_spef $::env(PAIR_TOP_SPEF)
    report_parasitic_annotation
}
read_sdc scripts/checks/adp_pair.sdc

# Worst setup and hold slack through each west chain pin of the east copy
set links [get_pins {u_east/est_in_* u_east/pred_in_*}]
set lef_pins $::env(PAIR_CHAIN_PINS)
if {[llength $links] != $lef_pins} { error "found [llength $links] west chain pins on u_east, the LEF has $lef_pins" }
set out [open $::env(PAIR_OUT) w]
foreach {check delay} {setup max hold min} {
    foreach pin $links {
        set ends [find_timing_paths -through $pin -path_delay $delay]
        set slack none
        if {[llength $ends]} { set slack [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]] }
        puts $out "$check [get_name $pin] $slack"
    }
}
close $out
