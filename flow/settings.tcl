# Layout settings of adp, by stage

# Kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts {LVT RVT SLVT}
set kit_corner SS
set kit_site asap7sc7p5t
set kit_macros {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46}

proc kit_libs {corner} {
    set libs {}
    foreach vt $::kit_vts {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend libs $::kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    # The SRAMs have a typical view only, in ns: read them last
    foreach macro $::kit_macros { lappend libs $::kit_dir/lib/NLDM/$macro.lib }
    return $libs
}

# Layouts of the kit's cells and the layer map of its KLayout technology. The memories have no layout.
proc kit_gds {} {
    lmap vt $::kit_vts { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $::kit_dir [string range $vt 0 end-2] }
}
set kit_layout_tech $kit_dir/KLayout/asap7.lyt
set gds_allow_empty {^fake}

proc kit_lefs {} {
    set lefs [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $::kit_vts {
        lappend lefs $::kit_dir/lef/asap7sc7p5t_28_[string index $vt 0][expr {$vt eq "SLVT" ? "L" : ""}]_1x_220121a.lef
    }
    foreach macro $::kit_macros { lappend lefs $::kit_dir/lef/$macro.lef }
    return $lefs
}

# Cells that no step may use. Flip-flops without a scan twin are barred, as are the weak xp cells,
# and scan flops and clock gates, which only the scan swap and the RTL place. The full adder is too
# slow at SS for the transform's products: adders are built of gates. Registers and latches come from
# the first Vt alone.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* FAx1_*}
foreach vt [lrange $kit_vts 1 end] {
    set tag [string range $vt 0 end-2]
    lappend dont_use DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag
}

# Synthesis
# Each is empty for the released macro, so synthesis runs with its defaults: the effort, cell names whose
# last level is flattened into the one above it (a/b.c flattens b's module, in all its instances), and cells
# barred in synthesis alone
set synth_effort {}
set synth_flattened_names {}
set synth_dont_use {}

# Floorplan
# The outline is fixed at RTL freeze (Foshan-ADP plan and specification, RTL freeze and outline): it came
# from 53% utilization of the scan netlist's cells, taps and macros at an aspect of 1.5, with the width
# rounded up to a whole number of fp_width_step. The floorplan still derives it and reports both.
set fp_die {158.976 238.410}
set fp_utilization 0.53
set fp_aspect 1.5
set fp_width_step 1.728
set fp_core_margin 1.08
set fp_row_halo {2.16 1.08}
set fp_channel_min 14.0
set fp_band_min 40
set fp_delay_line_place middle
set fp_tap_distance 25
set fp_tap_cell TAPCELL_ASAP7_75t_L

# Pins
set pin_chain_layers {M4 M6}
set pin_chain_pitch 0.384
set pin_north_layer M5
set pin_north_pitch 0.48
set pin_length 0.48

# Reserved M7 tracks: one in three, counted from the die's left edge, belong to the top
set m7_offset 0.016
set m7_pitch 0.064
set m7_reserved_every 3

# Grid
# Straps by layer: width, spacing, pitch and offset of the first strap's centre from the core's
# corner. M7 straps are of the least width, on the two of our own tracks that follow the first reserved
# track inside the core, and their pitch is a whole number of three tracks, so no via from M6 to M8
# lands on a reserved track. A least-width M7 strap has about 12 ohm/um, so the M7 straps stand 1.344 um
# apart (seven periods of three tracks) and the M8 and M9 mesh 10.8 um apart: with 5.376 and 21.6 um the
# static drop at the register file reached 3.2% of VSS.
set grid_pin_layer M9
set grid_straps {
    M5 {0.12 0.072 5.4 0.3}
    M6 {0.288 0.096 5.4 0.513}
    M7 {0.032 0.032 1.344 own_tracks}
    M8 {1.6 1.6 10.8 2.0}
    M9 {1.6 1.6 10.8 2.0}
}
set grid_cut_pitch {M7 0.078 M8 0.078 M9 0.114}
# M5 straps over the memories: width, spacing, pitch, offset from the macro's edge
set grid_macro_m5 {0.12 0.072 1.08 0.3}

# Routing layers: signals up to M7, under the top's layers, and from M2, over the cells' pins on M1;
# clocks on the upper layers
set route_signal_layers M2-M7
set route_clock_layers M4-M7

# Global placement
set gp_density 0.62

# Reset synchronizers, whose test bypass the scan swap rebuilds
set reset_synchronizers {u_rst_core u_rst_apb}

# Scan: chains 0 to 6 on clk, chain 7 on apb_pclk, ordered in bands of scan_band um
set scan_clk_chains 7
set scan_pclk_chain 7
set scan_band 10.8
set scan_lockup_cell DLLx1_ASAP7_75t_L

# Gates of the placed layout: the resets are asynchronous inputs, bounded by set_max_delay alone, and
# every memory faces its logic from R0 or MY
set check_asynchronous_inputs {rst_n apb_presetn}
set check_macro_orientations {R0 MY}

# Repair
set repair_setup_margin 0.0
set repair_hold_margin 10
set repair_max_utilization 75
# Extra hold margin at the chain and scan inputs, read by constraints/func.sdc in the flow alone
set flow_input_hold_margin 0

# Clock tree
set cts_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_memory_buffer BUFx12_ASAP7_75t_L
set cts_wire_layer M5
set cts_insertion_limit 350
set cts_skew_limit 80
set cts_port_spread_limit 30

# Global routing
# Capacity held back on each layer for the detailed router's pin access and vias. The placer reads these
# too, so they are set in the global-routing stage alone.
set grt_adjustments {M2 0.25 M3 0.25 M4 0.1 M5 0.1 M6 0.1 M7 0.1}

# Detailed routing: signals on M2 to M7, under the grid's M8 and M9. The router reaches the cells' pins on
# M1 all the same; M1 wires of its own left patches at the cells' V0 cuts that the deck rejects
# (V0.M1.AUX.3).
set route_bottom_layer M2
set route_top_layer M7

# Routed repair and the ECO
set eco_setup_margin 0.0
set eco_hold_margin 5
set eco_resize {}
set eco_constant_loads 0

# Fill
set fill_cells {}
foreach vt $kit_vts {
    set tag [string range $vt 0 end-2]
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Views: Liberty at three corners, each written in a session of its own
set view_corners {SS TT FF}

# A derivative's settings, over these (FLOW_VARIANT names flow/variant_NAME.tcl)
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file join [file dirname [info script]] variant_$::env(FLOW_VARIANT).tcl]
}
