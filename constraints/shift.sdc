# adp scan shift mode (ps, fF)
set sdc_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

# Clocks
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
if {![info exists ::scan_en_timed] || !$::scan_en_timed} {
    # Shifting: every scan mux takes SI and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}
# With scan_en_timed (release 1.2 on), scan_en is left free and timed as the tester's pin, on both clocks
# (below): its rise before the first shift edge and its fall before the capture edge reach every scan mux
# and clock gate in time, and both inputs of each scan mux are timed.
# The resets come from the pins, past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# The reset pins also carry the tester's input delay, which the bound counts from. In shift the bypass takes
# the resets from the pins and every register takes SI, so the bound of common.sdc only keeps the pins timed;
# capture times their paths as data.
set reset_lead 3000
set chain_load 10
source $sdc_dir/common.sdc

# Ports
# The tester times every pin 3 ns from the edge, against the clock of the pin's registers
set clk_in [get_ports {est_in_* pred_in_* rst_n scan_en scan_mode}]
lappend clk_in {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_out [get_ports {est_out_* pred_out_*}]
lappend clk_out {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_in [get_ports {apb_presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[7]}]
set pclk_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}[at_mean_arrival clk] -max 3000 $clk_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_in
set_output_delay {*}[at_mean_arrival clk] -max 3000 $clk_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $clk_out
set_input_delay {*}[at_mean_arrival apb_pclk] -max 3000 $pclk_in
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 $pclk_in
set_output_delay {*}[at_mean_arrival apb_pclk] -max 3000 $pclk_out
set_output_delay {*}[at_mean_arrival apb_pclk] -min 0 $pclk_out
if {[info exists ::scan_en_timed] && $::scan_en_timed} {
    # scan_en also reaches chain 7 and the APB registers' clock gate, on apb_pclk. Its paths from one
    # clock's delay to the other clock's registers fall under the bound between the clocks above, while
    # each register is timed in full against its own clock's delay.
    set_input_delay {*}[at_mean_arrival apb_pclk] -max 3000 -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 -add_delay [get_ports scan_en]
}
