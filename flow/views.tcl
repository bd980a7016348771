# Views of the final layout for the top, into VIEWS_OUT. With VIEW_CORNER set, the Liberty model and
# SPEF of that corner, with its libraries alone loaded; with VIEW_MODE set, the SDC of that mode, and
# for func also the LEF abstract and the netlist. Options: VIEW_NAME names a model other than the
# functional one (adp_MODE_CORNER), VIEW_SPEF reads that corner's SPEF, written by the functional
# model's session, in place of extracting again, and VIEW_TCL_VARS sets Tcl variables that the
# constraints read (pairs of name and value). VIEW_INPUTS_ALONE has the model time the inputs of a gate that
# share a net one by one, as sign-off does, with the command that VIEW_HOOKS defines.
source flow/settings.tcl
source flow/lib.tcl

set out $::env(VIEWS_OUT)

# A view's first line names what made it: the make target and this script, so that the committed
# hand-off copies (views/) equal a fresh build. A derivative's views name their macro too (VIEW_MARK).
set view_mark "make views (flow/views.tcl)"
if {[info exists ::env(VIEW_MARK)]} { set view_mark $::env(VIEW_MARK) }

proc mark_generated {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set first [string first "\n" $text]
    set line [string range $text 0 [expr {$first - 1}]]
    set close [expr {[string match {*\*/} $line] ? " */" : ""}]
    if {![regsub {generated-by: .*} $line "generated-by: $::view_mark$close" line]} {
        error "$path: no generated-by line to mark"
    }
    set handle [open $path w]
    puts -nonewline $handle "$line[string range $text $first end]"
    close $handle
}

set final $::env(FLOW_OUT)/6_final.odb
set ::clock_tree_built 1
if {[info exists ::env(VIEW_TCL_VARS)]} {
    foreach {variable value} $::env(VIEW_TCL_VARS) { set ::$variable $value }
}

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set name adp_[string tolower $corner]
    if {[info exists ::env(VIEW_NAME)]} { set name $::env(VIEW_NAME) }
    foreach lib [kit_libs $corner] { read_liberty $lib }
    read_db $final

    if {[info exists ::env(VIEW_SPEF)]} {
        set spef $::env(VIEW_SPEF)
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
        set spef $out/$name.spef
        write_spef $spef
    }

    # The constraints come without set_driving_cell: the model would count the clock port's driver
    # into every arc
    read_sdc $::env(VIEW_SDC)
    source $kit_dir/setRC.tcl
    read_spef $spef
    # The current layout's models; release 1.0's keep the timer's default, as released
    if {[info exists ::env(VIEW_INPUTS_ALONE)] && $::env(VIEW_INPUTS_ALONE)} {
        source $::env(VIEW_HOOKS)
        time_inputs_alone
        puts "views: inputs of a gate on one net timed one by one"
    }
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $out/$name.lib
    mark_generated $out/$name.lib
    exit
}

set mode $::env(VIEW_MODE)
foreach lib [kit_libs $kit_corner] { read_liberty $lib }
read_db $final
read_sdc constraints/$mode.sdc
write_sdc $out/adp_$mode.sdc
mark_generated $out/adp_$mode.sdc

if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/adp_raw.lef
    mark_generated $out/adp_raw.lef
    write_verilog -remove_cells [concat $fp_tap_cell $fill_cells] $out/adp.v
}
