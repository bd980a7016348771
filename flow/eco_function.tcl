# Functional ECO on the released, filled layout: the changed netlist comes in (ECO_NETLIST), only its
# new and resized cells are placed, repair works where the change left a violation, and the nets whose
# pins changed or moved are routed again. Every other cell stays where it is.
source flow/settings.tcl
source flow/lib.tcl

# eco_take_netlist, which brings a changed netlist into a routed layout, is the layout tool's own
source $::env(ECO_HOOKS)

set start $::env(ECO_START)
open_routed_stage $start
set out $::env(FLOW_OUT)
set block [ord::get_db_block]
read_spef [file rootname $start].spef
report_stage 5_3_eco_before given

# Cells as released: master, place and status
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
    }
    return $states
}

# Each net's pins, by cell and pin name
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Only the cells that the change brings or resizes may move
proc place_changed {released} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $released $name]} continue
        if {[lindex [dict get $released $name] 0] ne [[$inst getMaster] getName]} continue
        set status [$inst getPlacementStatus]
        if {$status in {FIRM PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend held $inst $status
        }
    }
    detailed_placement
    foreach {inst status} $held { $inst setPlacementStatus $status }
}

remove_fillers
set released [cell_states]
set pins_before [net_pins]

global_route -start_incremental
eco_take_netlist $::env(ECO_NETLIST)

# Pins that the change put on an input port's own net move behind the port's buffer, as every other
# load of a port is
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} continue
    set before [expr {[dict exists $pins_before [$net getName]] ? [dict get $pins_before [$net getName]] : {}}]
    set buffer ""
    set moving {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[list [$inst getName] [[$iterm getMTerm] getName]] ni $before} {
            lappend moving $iterm
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {$moving eq {}} continue
    if {$buffer eq ""} { error "port [$bterm getName] has new loads and no buffer" }
    set buffered [[$buffer findITerm Y] getNet]
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $buffered
    }
    puts "ECO: [llength $moving] pins moved behind the buffer of [$bterm getName]"
}

place_changed $released

# Repair where the change left a violation, with estimated wires on the changed nets. Every net whose
# pins stayed, and every cell on no changed net, is held, so that repair leaves the rest of the layout
# as released.
set changed_nets {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed_nets $name 1 }
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] || [$inst isDoNotTouch]} continue
    set free 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $changed_nets [$net getName]]} { set free 1 }
    }
    if {$free} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
puts "ECO: [dict size $changed_nets] nets changed; repair may work on them and their cells alone"

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization
foreach object $held { $object setDoNotTouch 0 }
place_changed $released
global_connect

# Nets whose pins changed, or whose cells moved or changed master, lose their wires
set moved {}
dict for {name state} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] getName] ne [lindex $state 0] || [$inst getOrigin] ne [lindex $state 1]} {
        dict set moved $name 1
    }
}
set rerouted 0
dict for {name pins} [net_pins] {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $moved [lindex $pin 0]]} { set touched 1 }
    }
    if {!$touched} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "ECO: [dict size $moved] released cells moved or resized, $rerouted nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $out/5_3_eco.drc.rpt
check_placement -verbose

save_stage 5_3_eco
extract_stage 5_3_eco
report_stage 5_3_eco given
