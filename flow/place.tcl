# Global placement, timed, with a buffer at each port
source flow/settings.tcl
source flow/lib.tcl

open_stage $::env(FLOW_OUT)/2_3_pdn.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

buffer_ports -inputs -outputs
global_placement -timing_driven -density $gp_density {*}[tool_options_for global_placement]

# Clock gates
# Each gate moves onto the trunk that runs south from the clock pin, at the height of its registers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set source ""
    foreach bterm [$clock_net getBTerms] { set source $bterm }
    if {$source eq ""} continue
    set pin_x [lindex [$source getFirstPinLocation] 1]
    set sum 0
    set count 0
    foreach iterm [[$gclk getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr sum [lindex [[$iterm getInst] getLocation] 1]
            incr count
        }
    }
    if {$count} {
        set core [$block getCoreArea]
        set y [expr {min(max($sum / $count, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $pin_x $y
        puts [format "Clock gate %s moved to the trunk at %.1f %.1f um, %d loads" [$inst getName] [um $pin_x] \
            [um $y] $count]
    }
}

report_stage 3_1_place_gp
save_stage 3_1_place_gp
