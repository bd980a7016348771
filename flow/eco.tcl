# ECO on the routed layout: setup and hold repair on extracted parasitics, then the nets that the
# repair touched are routed again
source flow/settings.tcl
source flow/lib.tcl

open_routed_stage $::env(FLOW_OUT)/5_2_route.odb
set out $::env(FLOW_OUT)
set block [ord::get_db_block]
read_spef $out/5_2_route.spef
report_stage 5_3_eco_before given

# Each net's pins, with the master, place and turn of their cells
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                              [$inst getOrigin] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]
global_route -start_incremental
# Cells resized by name (eco_resize)
# The router's timer leaves a net that tie cells hold constant untimed, so its repair never sees the slew
# that sign-off reads on it
foreach {name master} $eco_resize {
    if {[$block findInst $name] eq "NULL"} { error "eco_resize: no instance $name" }
    replace_cell $name $master
    puts "ECO: $name resized to $master"
}

# Gates of constant nets with eco_constant_loads loads or more, at twice the drive, for the same reason. A net is
# constant when tie cells drive it or every input of its driver is constant.
if {$eco_constant_loads > 0} {
    set constant {}
    set frontier {}
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { dict set constant [$net getName] $inst; lappend frontier $net }
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
                set output ""
                set held 1
                foreach iterm [$inst getITerms] {
                    set pin_net [$iterm getNet]
                    if {[$iterm isOutputSignal]} {
                        set output $pin_net
                    } elseif {[$iterm isInputSignal] && ($pin_net eq "NULL" || ![dict exists $constant [$pin_net getName]])} {
                        set held 0
                    }
                }
                if {!$held || $output eq "" || $output eq "NULL" || [dict exists $constant [$output getName]]} continue
                dict set constant [$output getName] $inst
                lappend next $output
            }
        }
        set frontier $next
    }
    set upsized 0
    dict for {name driver} $constant {
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} continue
        set loads [expr {[llength [[$block findNet $name] getITerms]] - 1}]
        if {$loads < $eco_constant_loads || ![regsub {x1_} $master {x2_} stronger]} continue
        if {[[ord::get_db] findMaster $stronger] eq "NULL"} continue
        replace_cell [$driver getName] $stronger
        puts "ECO: [$driver getName] on constant net $name ($loads loads) resized to $stronger"
        incr upsized
    }
    puts "ECO: [dict size $constant] constant nets, $upsized drivers resized"
}
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_connect

# Wires of the touched nets
set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "ECO: $touched nets touched"

global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $out/5_3_eco.drc.rpt
check_placement -verbose

save_stage 5_3_eco
extract_stage 5_3_eco
report_stage 5_3_eco given
