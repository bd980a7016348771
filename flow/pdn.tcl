# Power grid: M1 and M2 rails, M5 and M6 straps, narrow M7 straps on our own tracks, an M8 and M9
# mesh with the supply pins on M9
source flow/settings.tcl
source flow/lib.tcl

open_stage $::env(FLOW_OUT)/2_2_scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set core_x0 [um [[[ord::get_db_block] getCoreArea] xMin]]
foreach {layer strap} $grid_straps {
    lassign $strap width spacing pitch offset
    if {$offset eq "own_tracks"} {
        set period [expr {$m7_reserved_every * $m7_pitch}]
        if {abs($pitch / $period - round($pitch / $period)) > 1e-6} {
            error "$layer strap pitch $pitch is off the reserved tracks' period"
        }
        set first [expr {ceil(($core_x0 - $m7_offset) / $period) * $period + $m7_offset}]
        set offset [expr {$first + $m7_pitch - $core_x0}]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches above M5 keep the vias' cuts apart as the deck asks
foreach {lower upper} {M6 M7 M7 M8 M8 M9} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $grid_cut_pitch $upper]
}

# Memories
# Their supply pins run across them on M4. The core's M5 straps, 5.4 um apart, left the register file
# (6.08 um wide) one strap of each net, and sign-off read 5% of drop along its M4 pins: every memory
# gets M5 straps of its own at a finer pitch, joined to the M4 pins below and the M6 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fake.*} -halo $fp_row_halo
lassign $grid_macro_m5 width spacing pitch offset
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Reserved M7 tracks
# One M7 track in three, counted from the die's left edge, belongs to the top: block it over the whole
# height. The blockages come after pdngen, which would keep wide-metal spacing from them and drop the
# M7 straps beside them.
set block [ord::get_db_block]
set die_width [um [[$block getDieArea] xMax]]
set die_height [um [[$block getDieArea] yMax]]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[um [$m7 getWidth]] / 2}]
set reserved 0
for {set n 0} {$m7_offset + $n * $m7_pitch < $die_width} {incr n $m7_reserved_every} {
    set x [expr {$m7_offset + $n * $m7_pitch}]
    # A wire of the least width: neighbours keep the least spacing from it, not that of wide metal
    set obstruction [odb::dbObstruction_create $block $m7 [dbu [expr {$x - $half_width}]] 0 \
                         [dbu [expr {$x + $half_width}]] [dbu $die_height]]
    $obstruction setEffectiveWidth [$m7 getWidth]
    incr reserved
}
puts "Reserved M7 tracks: $reserved"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(FLOW_OUT)/2_3_pdn_$net.rpt
}

save_stage 2_3_pdn
