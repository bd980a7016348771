# Procedures that every stage shares

# Options that the layout tool adds to OpenROAD's commands come from its own folder, by way of
# LAYOUT_HOOKS; without it each command runs with OpenROAD's options alone
set tool_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc tool_options_for {command} {
    if {[dict exists $::tool_options $command]} { return [dict get $::tool_options $command] }
    return {}
}

# Libraries at the slow and fast corners; the SRAMs' typical view serves both
proc read_kit_libraries {} {
    define_corners ss ff
    foreach corner {ss ff} lib_corner {SS FF} {
        foreach lib [kit_libs $lib_corner] { read_liberty -corner $corner $lib }
    }
}

proc read_kit {} {
    foreach lef [kit_lefs] { read_lef $lef }
    read_kit_libraries
}

# The flow times the functional constraints with the test pins free, so that shift paths get hold repair
proc read_flow_constraints {} {
    set ::sdc_test_free 1
    read_sdc constraints/func.sdc
    source $::kit_dir/setRC.tcl
    set_dont_use $::dont_use
}

proc open_stage {db} {
    read_kit_libraries
    read_db $db
    read_flow_constraints
}

proc save_stage {name} {
    set out $::env(FLOW_OUT)
    write_db $out/$name.odb
    write_def $out/$name.def
}

proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Flip-flop masters and their scan twins: SDFH and SDFL take D, CLK and QN alike
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive tail]} {
        return SDF${edge}x${drive}_$tail
    }
    return ""
}

# Netlist tracing
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] == 1} { return [lindex $inputs 0] }
    return ""
}

# The port at the root of a clock net, through buffers, inverters and clock gates; empty for a net
# that a register or other logic drives
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set next [$inst findITerm CLK]
        } elseif {[[$inst getMaster] isSequential]} {
            return ""
        } else {
            set next [single_input $inst]
        }
        if {$next eq "" || [$next getNet] eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Timing report of a stage, on wires estimated from the placement or the global routes, or on the
# parasitics already read (given)
proc report_stage {name {parasitics placement}} {
    set out $::env(FLOW_OUT)
    if {$parasitics ne "given"} { estimate_parasitics -$parasitics }
    report_worst_slack -max > $out/$name.timing.txt
    report_tns >> $out/$name.timing.txt
    report_worst_slack -min >> $out/$name.timing.txt
    report_tns -min >> $out/$name.timing.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/$name.timing.txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $out/$name.timing.txt
    report_checks -path_delay min -group_path_count 3 >> $out/$name.timing.txt
    report_design_area >> $out/$name.timing.txt
}

# Parasitics of the routed layout for the timer, also kept as SPEF. Call it after the stage is saved:
# extraction takes the router's patches out of the database.
proc extract_stage {name} {
    set spef $::env(FLOW_OUT)/$name.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Stages after the clock tree time propagated clocks, with port budgets on the tree's mean arrival
proc open_routed_stage {db} {
    set ::clock_tree_built 1
    open_stage $db
    set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers
}
