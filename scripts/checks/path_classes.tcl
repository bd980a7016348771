# Worst path to every timed endpoint of adp at one corner and mode, by group of startpoints.
# Run from the repository's root by scripts/checks/path_classes.py, which sets PATHS_MODE (func, shift or
# capture), PATHS_CORNER (SS for setup, FF for hold), PATHS_NETLIST, PATHS_SPEF, PATHS_SDC, PATHS_OUT and,
# for some sessions, PATHS_VARS and PATHS_BUFFERS.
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
if {[info exists ::env(PATHS_VARS)]} {
    foreach {variable value} $::env(PATHS_VARS) { set ::$variable $value }
}
read_sdc $::env(PATHS_SDC)
set out [open $::env(PATHS_OUT) w]

# Clock gates held open
# With scan_en held at 1 (shift mode as release 1.0 times it) every clock gate is open through its SE pin,
# but sta then drops the gate's rising arc from CLK to GCLK as constant, and every register behind a gate
# is left without a clock. Set SE to 0 at such gates instead, so the clock passes as in functional mode,
# and false-path their enable checks, which an open gate ignores. Every scan input must then be timed.
# With scan_en timed, SE is no constant and the gates are timed as they are.
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] ne "1"} continue
    set_case_analysis 0 $enable
    set_false_path -to [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
}
set scan_en [sta::pin_sim_logic_value [[sta::top_instance] find_pin scan_en]]
if {$::env(PATHS_MODE) eq "shift"} {
    puts $out "scan_en $scan_en"
    puts $out "scan_inputs [llength [get_pins -quiet */SI]]"
}

# Reset synchronizers in capture
# Their checks against the pins (recovery and removal of set flops, or setup and hold of the first flops that
# sample the pins) are not made in capture, since with scan_mode high nothing reads them. Every path that leaves
# their flip-flops must therefore end at one of them.
if {$::env(PATHS_MODE) eq "capture"} {
    set flops [get_cells -quiet {u_rst_core.stages* u_rst_apb.stages*}]
    puts $out "synchronizer_flops [llength $flops]"
    if {[llength $flops]} {
        foreach end [find_timing_paths -from $flops -path_delay $delay -unconstrained \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            puts $out "synchronizer_end [get_full_name [get_property $end endpoint]]"
        }
    }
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
        if {"-" ni $clocks && [lindex $clocks 0] ne [lindex $clocks 1]} {
            set pin [get_pins -quiet $stop]
            set cell [expr {[llength $pin] ? [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] : "port"}]
            puts $::out "crossing_end $stop $cell"
        }
    }
}

# Startpoint groups
# Each group's paths are written and then false-pathed, and the next group sees only the paths left.
# A class is made of whole groups, which gives it its own worst path at every endpoint and not just the
# endpoint's overall worst. The unfiltered run lets the script check that the groups add up. The shift
# mode with scan_en held is one class, as release 1.0 reported it, and needs no groups.
write_ends all
set grid {}
set predictor {}
foreach cell [get_cells -quiet *.u_macro] {
    set name [get_full_name $cell]
    if {[regexp {^u_grid\.banks\[\d+\]\.u_bank\.u_macro$} $name]} { lappend grid $cell }
    if {[regexp {^u_predict\.\w+\.u_macro$} $name]} { lappend predictor $cell }
}
set groups [list resets [get_ports -quiet {rst_n apb_presetn}] scan_en [get_ports -quiet scan_en] \
                scan_in [get_ports -quiet scan_in*] chain [get_ports {est_in_* pred_in_*}] \
                grid $grid predictor $predictor apb_pclk [get_clocks apb_pclk] clk [get_clocks clk]]
if {$::env(PATHS_MODE) ne "shift" || $scan_en ni {0 1}} {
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
