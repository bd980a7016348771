# adp constraints common to the functional and shift modes (ps, fF)

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load $chain_load [get_ports {est_out_* pred_out_*}]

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

# Resets
# rst_n enters its two-flop synchronizer on clk, at the flops' set pins in release 1.0 and at the first
# flop's D pin from release 1.5: bound the wire from the pin to one period of clk after the pin's own delay
set_max_delay -ignore_clock_latency [expr {$reset_lead + $clk_period}] -from [get_ports rst_n]
# The pin has no phase relation to clk, so hold and removal don't apply to it
set_false_path -hold -from [get_ports rst_n]
# apb_presetn likewise, on apb_pclk
set_max_delay -ignore_clock_latency [expr {$reset_lead + $pclk_period}] -from [get_ports apb_presetn]
# The pin has no phase relation to apb_pclk
set_false_path -hold -from [get_ports apb_presetn]

# Crossings between clk and apb_pclk
# Configuration words cross as held words, qualified by two-flop synchronizers (adp_sync). Bound each
# crossing path to one period of clk, so that a word settles before its qualifier arrives.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks have no phase relation, so hold doesn't apply across them
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Status words cross the other way under the same scheme and bound
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks apb_pclk]
# No hold across the clocks that way either
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
