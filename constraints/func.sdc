# adp functional mode (ps, fF)
set sdc_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

# Clocks
# The faster speed grade gives its own period as clk_period_ps
set clk_period [expr {[info exists ::clk_period_ps] ? $::clk_period_ps : 941}]
set pclk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# The resets come from their synchronizers
set_case_analysis 0 [get_ports scan_mode]
# The layout flow leaves scan_en and scan_in free (sdc_test_free), so that shift paths get hold repair too
if {![info exists ::sdc_test_free] || !$::sdc_test_free} {
    # Scan is off in functional use: the scan muxes take D and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # The scan inputs are idle
    set_case_analysis 0 [get_ports scan_in*]
}

set reset_lead 0
set chain_load 4
source $sdc_dir/common.sdc

# Chain interface on clk
# The inputs come from the east registers of the abutted copy to the west. Their earliest arrival is
# that register's clock-to-output at FF (SDFHx1, LVT, 26.8 ps at the least slew and load), times the
# early derate of 0.95, less the 30 ps by which port registers may be clocked before the mean arrival:
# 26.8 * 0.95 - 30 = -4.5 ps, taken as -5 ps. Hold on the abutted path is then repaired in this block.
set chain_in [get_ports {est_in_* pred_in_*}]
set chain_out [get_ports {est_out_* pred_out_*}]
set_input_delay {*}[at_mean_arrival clk] -max 330 $chain_in
set chain_in_min -5
set_input_delay {*}[at_mean_arrival clk] -min $chain_in_min $chain_in
set_output_delay {*}[at_mean_arrival clk] -max 330 $chain_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $chain_out

# APB interface on apb_pclk
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival apb_pclk] -max 2200 $apb_in
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 $apb_in
set_output_delay {*}[at_mean_arrival apb_pclk] -max 2200 $apb_out
set_output_delay {*}[at_mean_arrival apb_pclk] -min 0 $apb_out

# Scan interface
# Chains 0 to 6 shift on clk and chain 7 on apb_pclk. Their pins are idle in functional use, but the
# chain ends drive scan_out all the same.
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}[at_mean_arrival clk] -max [expr {$clk_period / 2}] $scan_clk_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_clk_out
set_output_delay {*}[at_mean_arrival apb_pclk] -max [expr {$pclk_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports {scan_out[7]}]
# Nothing samples scan_out in functional use: it only shows the last register of each chain, whose
# own paths are timed. The shift mode times the pins.
set_false_path -to [get_ports scan_out*]
if {[info exists ::sdc_test_free] && $::sdc_test_free} {
    set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
    set_input_delay {*}[at_mean_arrival clk] -max [expr {$clk_period / 2}] $scan_clk_in
    set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_clk_in
    set_input_delay {*}[at_mean_arrival apb_pclk] -max [expr {$pclk_period / 2}] [get_ports {scan_in[7]}]
    set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports {scan_in[7]}]

    # The speed grade's flow pads hold at the chain and scan inputs by flow_input_hold_margin more. Sign-off
    # picks its own register nearest the mean clock arrival, in a session a corner, and at FF that register's
    # early arrival sat 18 ps before the one the flow had picked.
    if {[info exists ::flow_input_hold_margin] && $::flow_input_hold_margin > 0} {
        set margin $::flow_input_hold_margin
        set scan_clk_data [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
        set_input_delay {*}[at_mean_arrival clk] -min [expr {$chain_in_min - $margin}] $chain_in
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] $scan_clk_data
        set_input_delay {*}[at_mean_arrival apb_pclk] -min [expr {-$margin}] [get_ports {scan_in[7]}]
    }
}
