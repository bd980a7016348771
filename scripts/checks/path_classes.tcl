# Worst path to every timed endpoint of adp at one corner and mode, by group of startpoints.
# Run from the repository's root by scripts/checks/path_classes.py, which sets PATHS_MODE (func or shift),
# PATHS_CORNER (SS for setup, FF for hold), PATHS_NETLIST, PATHS_SPEF, PATHS_SDC, PATHS_OUT and, for one
# session, PATHS_BUFFERS.
source flow/settings.tcl
set corner $::env(PATHS_CORNER)
set delay [dict get {SS max FF min} $corner]

foreach lib [kit_libs $corner] { read_liberty $lib }
read_verilog $::env(PATHS_NETLIST)
link_design adp
set_cmd_units -time ps -capacitance fF
read_spef $::env(PATHS_SPEF)

# Every driver with a load has parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        if {$section eq "partial" && $count} { error "$count drivers have partial parasitics" }
        continue
    }
    if {$section ne "none" || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -of_objects $driver] : [get_nets -quiet $name]}]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads]} { error "$name drives [llength $loads] loads without parasitics" }
}
if {$section eq ""} { error "no parasitic annotation report" }

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set out [open $::env(PATHS_OUT) w]

# Shift mode
# scan_en holds every clock gate open through its SE pin, but sta then drops the gate's rising arc from
# CLK to GCLK as constant, and every register behind a gate is left without a clock. Set SE to 0 at the
# gates instead, so the clock passes as in functional mode, and false-path the enable checks, which an
# open gate ignores. Every scan input must then be timed.
if {$::env(PATHS_MODE) eq "shift"} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
        set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
        set_false_path -to [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
    }
    puts $out "scan_inputs [llength [get_pins -quiet */SI]]"
}

proc write_ends {group args} {
    set ends [find_timing_paths -path_delay $::delay -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
    foreach end $ends {
        set clocks {}
        foreach side {startpoint_clock endpoint_clock} {
            set clock [get_property $end $side]
            lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
        }
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        set slack [format %.2f [get_property $end slack]]
        puts $::out "path $group [join [$end check_role] _] $start $stop $slack [join $clocks { }]"
    }
}

# Startpoint groups
# Each group's paths are written and then false-pathed, and the next group sees only the paths left.
# A class is made of whole groups, which gives it its own worst path at every endpoint and not just the
# endpoint's overall worst. The unfiltered run lets the script check that the groups add up.
write_ends all
if {$::env(PATHS_MODE) eq "func"} {
    set grid {}
    set predictor {}
    foreach cell [get_cells -quiet *.u_macro] {
        set name [get_full_name $cell]
        if {[regexp {^u_grid\.banks\[\d+\]\.u_bank\.u_macro$} $name]} { lappend grid $cell }
        if {[regexp {^u_predict\.\w+\.u_macro$} $name]} { lappend predictor $cell }
    }
    set groups [list chain [get_ports {est_in_* pred_in_*}] grid $grid predictor $predictor \
                    apb_pclk [get_clocks apb_pclk] clk [get_clocks clk]]
    # A group that matches nothing is left out: -from with an empty list would take every path
    foreach {group from} $groups {
        if {![llength $from]} continue
        write_ends $group -from $from
        set_false_path -from $from
    }
    write_ends unclocked
}

# Hold buffers and what they drive
# Follow each buffer through further hold buffers, and through the buffers and inverters of the top
# level that repair left between, to the pins of the units.
proc sinks {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend found "[get_full_name $port] port"
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set next [get_cells -of_objects $load]
            set name [get_full_name $next]
            set type [get_lib_cells -of_objects $next]
            if {[regexp {^hold\d+$} $name] || ([string first . $name] < 0
                    && ([get_property $type is_buffer] || [get_property $type is_inverter]))} {
                lappend found {*}[sinks $next]
            } else {
                lappend found "[get_full_name $load] [get_name $type]"
            }
        }
    }
    return $found
}
if {[info exists ::env(PATHS_BUFFERS)]} {
    foreach cell [get_cells -quiet hold*] {
        set name [get_full_name $cell]
        if {![regexp {^hold\d+$} $name]} continue
        set found [sinks $cell]
        if {![llength $found]} { set found {{- none}} }
        foreach sink $found { puts $out "buffer $name $sink" }
    }
}
puts $out done
close $out
