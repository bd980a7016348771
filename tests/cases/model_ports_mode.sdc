# A mode of tests/cases/model_ports_adp.v for tests/test_model_ports.py (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 4000 [get_ports apb_pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
# chain_budget can be raised beyond the period, so that the chain inputs fail setup
if {![info exists ::chain_budget]} { set ::chain_budget 300 }
set_input_delay {*}[at_mean_arrival clk] -max $::chain_budget [get_ports {est_in_* pred_in_* rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 30 [get_ports {est_in_* pred_in_* rst_n}]
set_output_delay {*}[at_mean_arrival clk] -max 300 [get_ports {est_out_* pred_out_*}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {est_out_* pred_out_*}]
set_input_delay {*}[at_mean_arrival apb_pclk] -max 1500 [get_ports {apb_psel apb_paddr*}]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 30 [get_ports {apb_psel apb_paddr*}]
set_output_delay {*}[at_mean_arrival apb_pclk] -max 1500 [get_ports {apb_pready apb_pslverr}]
set_output_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports {apb_pready apb_pslverr}]

# The reset has no phase relation to clk
set_false_path -hold -from [get_ports rst_n]

# reset_bound bounds the reset pin's paths as the block's constraints do, ignoring clock latency
if {[info exists ::reset_bound]} {
    set_max_delay -ignore_clock_latency $::reset_bound -from [get_ports rst_n]
}
