# Clock tree: a BUFx12-class tree priced on M5, the memories hung on the register tree after it,
# then timing repair against the propagated clocks
source flow/settings.tcl
source flow/lib.tcl

open_stage $::env(FLOW_OUT)/3_3_place.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_wire_rc -clock -layer $cts_wire_layer
set block [ord::get_db_block]

# Memory clock pins
# The tree builder would put the memories on a tree of their own, clocked well before the registers.
# Take them off the clock before the tree and hang them on the register tree after.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[clock_root $net] eq ""} continue
        lappend memory_pins $iterm $net
        $iterm disconnect
    }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}[tool_options_for clock_tree_synthesis]

# The net at the top of a tree, up through buffers and inverters but not through clock gates
proc tree_top {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set input [single_input [$driver getInst]]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $net
}

# Buffers of the tree under a net that drive scan flops' clock pins
proc leaf_buffers {top} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [single_input $inst] eq "" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
                set drives_flops 1
                break
            }
        }
        if {$drives_flops && [tree_top $net] eq $top} { lappend leaves $inst }
    }
    return $leaves
}

# Each memory gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest
# leaf, so that it is clocked with the registers and not a long leaf wire later
set memory_groups {}
foreach {iterm top} $memory_pins {
    dict lappend memory_groups [list [[$iterm getInst] getName] $top] $iterm
}
set count 0
dict for {key iterms} $memory_groups {
    lassign $key name top
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set best ""
    set best_distance 1e30
    foreach leaf [leaf_buffers $top] {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} {
        # A gate that clocks memories alone keeps them on its own output
        foreach iterm $iterms { $iterm connect $top }
        puts "$name stays on [$top getName], which drives no register"
        continue
    }
    set feed [[single_input $best] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_memory_buffer] clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: clkbuf_memory_%d on %s, beside %s %.1f um away" $name $count [$feed getName] [$best getName] \
        [um $best_distance]]
    incr count
}

# Port budgets follow the tree: read the constraints again with the tree built
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_stage 4_cts_before_repair

repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose

report_stage 4_cts
report_clock_skew > $::env(FLOW_OUT)/4_cts.skew.txt
# New cells join the supply nets by the grid's rules
global_connect

save_stage 4_cts
