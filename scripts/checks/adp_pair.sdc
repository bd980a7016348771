# Two abutted adp copies in functional mode (ps)

# Clocks, as in the functional constraints, propagated through both copies' trees
# The speed grade's period comes from its flow settings (clk_period_ps)
create_clock -name clk -period [expr {[info exists ::clk_period_ps] ? $::clk_period_ps : 941}] [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
