# adp scan capture mode (ps, fF)
# The capture protocol that these constraints assume is in the Foshan-ADP integration notes, Scan test:
# after the last shift edge the tester lowers scan_en, then gives one capture edge on one clock, clk or
# apb_pclk, never on both in the same cycle, and raises scan_en again for the next shift. Both clocks
# come from the tester at 10 ns with their edges aligned.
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
# Capturing: every scan mux takes D, and every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]
# The resets come from the pins, past their synchronizers, so the tester controls them
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads: those of the shift mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs and the register file have a typical view only
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Ports
# The tester times every pin 3 ns from the edge, against the clock of the pin's registers. With scan_mode
# high, rst_n and apb_presetn are data inputs like the others: each drives its domain's synchronous resets
# through the bypass and is timed for setup and hold.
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

# Reset synchronizers
# With scan_mode high the bypass takes each reset from its pin and nothing reads their four flip-flops:
# the path classes check shows that no path leaves them but into each other. The first flops sample the
# pins as data here, and what they take is never used, so their setup and hold checks are disabled in
# capture. A false path would serve sign-off but not the models, whose writer drops it.
set_disable_timing -from CLK -to D [get_cells {u_rst_core.stages[0]* u_rst_apb.stages[0]*}]

# Crossings between clk and apb_pclk
# A path from one clock to the other is launched at that clock's last edge, a shift edge or an earlier
# capture edge, and captured at the other clock's capture edge one cycle or more later: setup is timed
# as between two clocks of one waveform. The protocol gives the two clocks no edge in the same cycle
# while scan_en is low, so no register of one clock captures on the edge that launches from the other,
# and hold doesn't apply across them.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Nor the other way
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
