# Synthesis of adp on the slow corner; run from the repository's root
source flow/settings.tcl
set out $::env(FLOW_OUT)

set_thread_count $::env(SYNTH_THREADS)
read_liberty [kit_libs $kit_corner]
read_lef [kit_lefs]
set_dont_use [concat $dont_use $synth_dont_use]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers pair by name with the RTL and keep their polarity, for the checks that follow
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells keep the path of their unit in the flat netlist, for the count by unit
set_keep_hierarchy -all -across
# Cell names that flatten the levels after their last separator, in every instance of those modules
if {[llength $synth_flattened_names]} {
    set_keep_hierarchy -as_named $synth_flattened_names
}

# The reset synchronizers keep their ports, so that the test bypass stays a mux at their output: merged
# into the logic behind it, the raw reset reached the registers' synchronous resets with scan_mode low
set_keep_hierarchy -ports adp_reset_sync

read_rtl -top $::env(DESIGN_TOP) {*}$::env(DESIGN_FILES)
read_sdc -read_dir /opt/signoff constraints/func.sdc

set effort [expr {$synth_effort eq "" ? {} : [list -effort $synth_effort]}]
synthesize {*}$effort -stages $out/1_synth_stages
report_results > $out/1_synth_results.txt
report_cell_usage > $out/1_synth_cells.txt
report_checks -path_count 5 > $out/1_synth_paths.txt
write_netlist -flat -paths $out/1_synth.v
