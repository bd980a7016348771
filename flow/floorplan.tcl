# Floorplan of adp: outline, macros, pins and taps
source flow/settings.tcl
source flow/lib.tcl

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_TOP)
read_flow_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Cell and macro area
# Flip-flops count with their scan twins, which replace them before placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die is fixed at freeze (fp_die). The derivation that gave it stays, for the report: the die is
# fp_aspect times as tall as wide, and its width a whole number of fp_width_step, so that the M7 tracks
# of abutted copies stay on one grid. Taps are estimated from the rows they will fill.
set site ""
foreach lib [$db getLibs] {
    if {$site eq ""} { set site [$lib findSite $kit_site] }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap_master [$db findMaster $fp_tap_cell]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set taps_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_need [expr {($cell_area + $macro_area + $taps_area) / $fp_utilization}]
    set core_width [expr {sqrt($core_need / $fp_aspect)}]
    set die_width [expr {ceil(($core_width + 2 * $fp_core_margin) / $fp_width_step - 1e-6) * $fp_width_step}]
    set die_height [expr {round($die_width * $fp_aspect / $row_height) * $row_height}]
    set core_width [expr {$die_width - 2 * $fp_core_margin}]
    set core_height [expr {$die_height - 2 * $fp_core_margin}]
    set rows [expr {round($core_height / $row_height)}]
    set taps_area [expr {$rows * (ceil($core_width / $fp_tap_distance) + 2) * $tap_area}]
}
set derived [format "%.3f x %.3f" $die_width $die_height]
lassign $fp_die die_width die_height
set core_width [expr {$die_width - 2 * $fp_core_margin}]
set core_height [expr {$die_height - 2 * $fp_core_margin}]
puts "Outline derived from this netlist: $derived um; fixed at freeze: [format "%.3f x %.3f" $die_width $die_height] um"
set core [list $fp_core_margin $fp_core_margin [expr {$die_width - $fp_core_margin}] \
              [expr {$die_height - $fp_core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl
puts [format "Outline: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, taps about %.1f um2, use %.1f%%" \
    $die_width $die_height $cell_area $macro_area $taps_area \
    [expr {100 * ($cell_area + $macro_area + $taps_area) / ($core_width * $core_height)}]]

# Macros
# North band: the state memories S0 (west) and S1 (east), the index memory west of the clock trunk
# among the APB logic and crossings, facing the predictor.
# South band: grid banks G0 G1 (west) and G2 G3 (east), the delay line between them.
# Pins of every memory lie on its west edge: R0 faces west from the east side, MY faces east from
# the west side. Each macro is flush with the core edge.
proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    if {![llength $names]} { error "no instance of $master" }
    return [lsort -dictionary $names]
}

# The kit's memories have their signal pins on M4. Each macro moves inward, up in the south band and down
# in the north one, by less than a track, until those pins lie on the M4 tracks: the router reaches
# no pin between tracks.
proc pin_track_shift {inst} {
    set m4 [[ord::get_db_tech] findLayer M4]
    set pin_y ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$pin_y eq "" && [$box getTechLayer] eq $m4} { set pin_y [expr {([$box yMin] + [$box yMax]) / 2}] }
            }
        }
    }
    if {$pin_y eq ""} { return 0 }
    lassign [[[ord::get_db_block] findTrackGrid $m4] getGridY] first second
    set pitch [expr {$second - $first}]
    set shift [expr {($first - [lindex [$inst getOrigin] 1] - $pin_y) % $pitch}]
    if {$shift && [lindex [$inst getOrigin] 1] > [[[ord::get_db_block] getDieArea] yCenter]} {
        set shift [expr {$shift - $pitch}]
    }
    return $shift
}

proc place_block {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    lassign [$inst getOrigin] origin_x origin_y
    $inst setOrigin $origin_x [expr {$origin_y + [pin_track_shift $inst]}]
    $inst setPlacementStatus FIRM
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

lassign $core core_x0 core_y0 core_x1 core_y1
set core_middle [expr {round(($core_x0 + $core_x1) / 2 / $site_width) * $site_width}]
set channel [expr {ceil(($fp_channel_min + 2 * [lindex $fp_row_halo 0]) / $site_width) * $site_width}]

lassign [macros_of fakeram7_256x256] state0 state1
lassign [macro_size $state0] state_width state_height
place_block $state0 $core_x0 [expr {$core_y1 - $state_height}] MY
place_block $state1 [expr {$core_x1 - $state_width}] [expr {$core_y1 - $state_height}] R0

set index [macros_of fakeram7_256x32]
lassign [macro_size $index] index_width index_height
# It keeps a tapped channel's width from S0, which a narrow core would take from it
set index_x [expr {max($core_middle - $channel / 2 - $index_width, $core_x0 + $state_width + $channel)}]
place_block $index $index_x [expr {$core_y1 - $index_height}] MY

lassign [macros_of fakeram_256x128] bank0 bank1 bank2 bank3
lassign [macro_size $bank0] bank_width bank_height
place_block $bank0 $core_x0 $core_y0 MY
place_block $bank1 [expr {$core_x0 + $bank_width + $channel}] $core_y0 MY
place_block $bank2 [expr {$core_x1 - 2 * $bank_width - $channel}] $core_y0 R0
place_block $bank3 [expr {$core_x1 - $bank_width}] $core_y0 R0

# The delay line stands east of the middle, or beside G2 where the south band is narrow: two halos from
# the bank, it leaves no channel of its own
set delay_line [macros_of fakeregfile_32x46]
set delay_line_x [expr {$core_middle + [lindex $fp_row_halo 0]}]
if {$fp_delay_line_place eq "bank"} {
    set delay_line_x [expr {$core_x1 - 2 * $bank_width - $channel - 2 * [lindex $fp_row_halo 0] \
                            - [lindex [macro_size $delay_line] 0]}]
}
place_block $delay_line $delay_line_x $core_y0 R0

set band_bottom [expr {$core_y0 + $bank_height + [lindex $fp_row_halo 1]}]
set band_top [expr {$core_y1 - $state_height - [lindex $fp_row_halo 1]}]
if {$band_top - $band_bottom < $fp_band_min} { error "the middle band is [expr {$band_top - $band_bottom}] um high" }

# Channels
# A gap under fp_channel_min between two macros, or a macro and the core edge, gets too short a row
# for a tap: keep cells out of it
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
lappend boxes [list -1 $core_y0 $core_x0 $core_y1] [list $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1]
foreach first $boxes {
    foreach second $boxes {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        set gap [expr {$bx0 - $ax1}]
        if {$high > $low && $gap > 0 && $gap < $fp_channel_min} {
            odb::dbBlockage_create $block [dbu $ax1] [dbu $low] [dbu $bx0] [dbu $high]
            puts [format "Blockage over a %.2f um channel at x %.2f" $gap $ax1]
        }
    }
}

# Pins
# Chain ports sit in the middle band at identical offsets, layers and tracks on both edges, so that
# abutted copies join straight. est_* take M4 and pred_* M6.
proc track_y {layer n} {
    um [lindex [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] $n]
}

proc track_x {layer n} {
    um [lindex [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX] $n]
}

proc layer_width {layer} {
    um [[[ord::get_db_tech] findLayer $layer] getWidth]
}

proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

set band_middle [expr {($band_bottom + $band_top) / 2}]
foreach group {est pred} layer $pin_chain_layers {
    set inputs [ports_like ${group}_in_*]
    set first_y [expr {$band_middle - [llength $inputs] * $pin_chain_pitch / 2}]
    set pitch [expr {[track_y $layer 1] - [track_y $layer 0]}]
    set step [expr {round($pin_chain_pitch / $pitch)}]
    set track [expr {round(($first_y - [track_y $layer 0]) / $pitch)}]
    foreach input $inputs {
        set output [string map {_in_ _out_} $input]
        set y [track_y $layer $track]
        set size [list $pin_length [layer_width $layer]]
        set east [expr {$die_width - $pin_length / 2}]
        place_pin -pin_name $input -layer $layer -location [list [expr {$pin_length / 2}] $y] -pin_size $size
        place_pin -pin_name $output -layer $layer -location [list $east $y] -pin_size $size
        incr track $step
    }
}

# Clock, resets, APB and test pins on the north edge, clk at the centre, APB to the west of it
proc north_pins {names x_centre direction} {
    set layer $::pin_north_layer
    set pitch [expr {[track_x $layer 1] - [track_x $layer 0]}]
    set step [expr {round($::pin_north_pitch / $pitch)}]
    set track [expr {round(($x_centre - [track_x $layer 0]) / $pitch)}]
    foreach name $names {
        incr track [expr {$direction * $step}]
        set location [list [track_x $layer $track] [expr {$::die_height - $::pin_length / 2}]]
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list [layer_width $layer] $::pin_length]
    }
}

set north_pitch [expr {[track_x $pin_north_layer 1] - [track_x $pin_north_layer 0]}]
set clk_x [track_x $pin_north_layer [expr {round(($die_width / 2 - [track_x $pin_north_layer 0]) / $north_pitch)}]]
place_pin -pin_name clk -layer $pin_north_layer -location [list $clk_x [expr {$die_height - $pin_length / 2}]] \
    -pin_size [list [layer_width $pin_north_layer] $pin_length]
set apb_pins [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [ports_like apb_paddr*]]
lappend apb_pins {*}[ports_like apb_pwdata*] {*}[ports_like apb_prdata*] apb_pready apb_pslverr
north_pins $apb_pins $clk_x -1
north_pins [concat rst_n scan_en scan_mode [ports_like scan_in*] [ports_like scan_out*]] $clk_x 1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# Taps
tapcell -distance $fp_tap_distance -tapcell_master $fp_tap_cell -endcap_master $fp_tap_cell \
    -halo_width_x [lindex $fp_row_halo 0] -halo_width_y [lindex $fp_row_halo 1]

save_stage 2_1_floorplan
