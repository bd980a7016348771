# Port paths of adp in one mode at one corner, timed flat or with the mode's Liberty model. Run from the
# repository's root by scripts/checks/model_ports.py, which sets the PORTS_* variables.
source flow/settings.tcl
set run $::env(PORTS_RUN)
set corner $::env(PORTS_CORNER)

# One corner a session, since with several corners loaded the views get mixed delays
if {$run eq "flat"} {
    foreach lib [kit_libs $corner] { read_liberty $lib }
    read_verilog $::env(PORTS_NETLIST)
    link_design adp
} elseif {$run eq "model"} {
    read_liberty $::env(PORTS_LIB)
    # The memories' views only let the constraints find the lib cells that they derate
    foreach lib [kit_libs $corner] {
        if {[file rootname [file tail $lib]] in $kit_macros} { read_liberty $lib }
    }
    read_verilog $::env(PORTS_WRAPPER)
    link_design adp_wrapper
} else {
    error "PORTS_RUN is flat or model, not $run"
}
set_cmd_units -time ps -capacitance fF

if {$run eq "flat"} {
    read_spef $::env(PORTS_SPEF)
    report_parasitic_annotation
}

# Mode constraints
# The models were written without driving cells, so none are set here either
proc set_driving_cell {args} {}
foreach {variable value} $::env(PORTS_VARIABLES) { set ::$variable $value }
# Port delays are held back while the constraints are read and set once the clocks are propagated
set port_delays {}
foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} "lappend ::port_delays \[list $command \$args\]"
}
read_sdc $::env(PORTS_SDC)
foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# Clock arrivals
# The mode counts every port delay from the mean clock arrival at the registers (at_mean_arrival), which
# a model lacks. Both runs count them from the clock port instead, shifted by the flat run's mean arrival,
# so that they put the same edges on the pins as the mode does.
set clocks {}
foreach call $port_delays {
    set at [lsearch -exact [lindex $call 1] -clock]
    if {$at < 0} { error "[join $call]: no -clock" }
    lappend clocks [lindex $call 1 $at+1]
}
if {$run eq "flat"} {
    foreach clock [lsort -unique $clocks] { dict set arrivals $clock [format %.2f [mean_clock_arrival $clock]] }
} else {
    set arrivals $::env(PORTS_ARRIVALS)
}

# Port delays
foreach call $port_delays clock $clocks {
    lassign $call command words
    set at [lsearch -exact $words -clock]
    while {![string is double -strict [lindex $words [incr at]]]} {}
    set shift [dict get $arrivals $clock]
    lset words $at [expr {[lindex $words $at] + ($command eq "set_input_delay" ? $shift : -$shift)}]
    $command {*}$words
}

# Worst setup and hold slack of the paths from each input and to each output
# A bound set with set_max_delay -ignore_clock_latency leaves out the clock latency that a Liberty arc holds,
# so the worst bound of a port is written apart from its worst check. A register that two input delays of a
# port reach, one of them across the clocks, has a path of each kind.
proc kind_of {end} {
    if {[$end is_path_delay]} { return path_delay }
    if {[$end is_gated_clock]} { return clock_gating }
    if {[$end is_output_delay]} { return output_delay }
    return [string map {" " _} [$end check_role]]
}

set out [open $::env(PORTS_OUT) w]
dict for {clock time} $arrivals { puts $out "arrival $clock $time" }
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set worst ""
        set bound ""
        foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1000000 \
                         -endpoint_path_count 4 -unique_paths_to_endpoint] {
            if {[$end is_path_delay]} {
                if {$bound eq "" || [$end slack] < [$bound slack]} { set bound $end }
            } elseif {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        foreach {label end} [list $delay $worst "bound_$delay" $bound] {
            if {$end eq ""} {
                puts $out "$label $name none"
                continue
            }
            set pins [[$end path] pins]
            set other [get_full_name [expr {$side eq "-from" ? [$end pin] : [lindex $pins 0]}]]
            puts $out "$label $name [format %.2f [sta::time_sta_ui [$end slack]]] [kind_of $end] $other"
        }
    }
}
close $out
