# Scan stitching by location, after the first global placement.
# Chains 0 to 6 shift on clk and chain 7 on apb_pclk; no chain mixes clocks. Each clk chain takes a
# stripe of the die, down its west half and back up its east half, so that it starts and ends near
# the scan pins on the north edge. A lockup latch joins registers on different clock nets.
source flow/settings.tcl
source flow/lib.tcl

open_stage $::env(FLOW_OUT)/3_1_place_gp.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Registers in the fan-in of a net, through at most depth cells of logic
proc cone_registers {net depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return [list $inst] }
    if {$depth == 0} { return {} }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    lsort -unique $found
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {$root ni {clk apb_pclk}} { error "scan flop [$inst getName] has no clock from a pin" }
    dict lappend flops $root $inst
}

# First stages of synchronizers: registers of the other clock load them, and no scan register of their
# own clock does, as it would in a held word's hold loop. The reset's gate may stand between.
set first_stages {}
dict for {root insts} $flops {
    foreach inst $insts {
        set foreign 0
        set own 0
        foreach source [cone_registers [[$inst findITerm D] getNet] 4] {
            if {[$source findITerm CLK] eq "NULL"} continue
            set source_root [clock_root [[$source findITerm CLK] getNet]]
            if {$source_root ne "" && $source_root ne $root} { set foreign 1 }
            if {$source_root eq $root && [$source findITerm SI] ne "NULL"} { set own 1 }
        }
        if {$foreign && !$own} { dict set first_stages [$inst getName] 1 }
    }
}
puts "Synchronizer first stages on chains: [dict size $first_stages] ([lsort [dict keys $first_stages]])"

proc place_of {inst} {
    lassign [$inst getLocation] x y
    list [um $x] [um $y]
}

# Down the west half in bands, snaking, then up the east half
proc u_order {insts band} {
    set xs [lsort -real [lmap inst $insts { lindex [place_of $inst] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach inst $insts {
        lassign [place_of $inst] x y
        set east [expr {$x >= $middle}]
        set row [expr {int(floor($y / $band))}]
        set along [expr {$east ? $row : -$row}]
        set across [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $east $along $across [$inst getName] $inst]
    }
    set keyed [lsort -index 2 -real [lsort -index 3 $keyed]]
    set keyed [lsort -index 0 -integer [lsort -index 1 -integer $keyed]]
    lmap item $keyed { lindex $item 4 }
}

# Stripes of the die, by x, with equal counts
set chains {}
set clk_flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [dict get $flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_clk_chains}]
    set last [expr {($chain + 1) * $count / $scan_clk_chains - 1}]
    dict set chains $chain [lrange $clk_flops $first $last]
}
dict set chains $scan_pclk_chain [dict get $flops apb_pclk]

# A group of a chain must not end on a synchronizer's first stage: at the chain's end it would drive scan_out,
# and before a lockup latch the latch's data input, so that the stage fed more than its second stage
proc end_on_register {ordered first_stages chain} {
    for {set at [expr {[llength $ordered] - 1}]} {$at >= 0} {incr at -1} {
        if {![dict exists $first_stages [[lindex $ordered $at] getName]]} break
    }
    if {$at < 0} { error "chain $chain has a clock net with only first stages of synchronizers" }
    concat [lreplace $ordered $at $at] [list [lindex $ordered $at]]
}

# Group each chain by clock net, so that lockups fall only between groups
dict for {chain insts} $chains {
    set groups {}
    foreach inst $insts { dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst }
    set ordered {}
    foreach name [lsort [dict keys $groups]] {
        lappend ordered {*}[end_on_register [u_order [dict get $groups $name] $scan_band] $first_stages $chain]
    }
    dict set chains $chain $ordered
}

# Stitching
set lockup_master [$db findMaster $scan_lockup_cell]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockups 0
dict for {chain insts} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    # A buffer at the pin, as at every other port
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous_net
    $buffer setLocation {*}[[lindex $insts 0] getLocation]
    $buffer setPlacementStatus PLACED

    set previous ""
    foreach inst $insts {
        if {$previous ne ""} {
            set from_clock [[$previous findITerm CLK] getNet]
            set to_clock [[$inst findITerm CLK] getNet]
            if {$from_clock ne $to_clock} {
                # The latch opens while the launching clock is low, so the next register sees the bit half a cycle later
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                [$latch findITerm CLK] connect $from_clock
                [$latch findITerm D] connect $previous_net
                set previous_net [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockups"]
                [$latch findITerm Q] connect $previous_net
                lassign [$previous getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                $latch setPlacementStatus PLACED
                incr lockups
            }
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain_net_[$inst getName]"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous $inst
    }

    # The chain's last register drives scan_out through the port's buffer, which was tied low
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set driver [driver_of $out_net]
    if {$driver ne "" && [single_input [$driver getInst]] ne ""} {
        [single_input [$driver getInst]] connect $previous_net
    } else {
        $scan_out connect $previous_net
    }
    set root [clock_root [[[lindex $insts 0] findITerm CLK] getNet]]
    puts [format "Chain %d: %d registers on %s" $chain [llength $insts] $root]
}
puts "Lockup latches: $lockups"

# Chain list for the checks
set out [open $::env(FLOW_OUT)/3_2_scan_chains.txt w]
dict for {chain insts} $chains {
    puts $out "chain $chain [llength $insts]"
    foreach inst $insts { puts $out "  [$inst getName]" }
}
close $out

# New cells join the supply nets by the grid's rules
global_connect

save_stage 3_2_scan_stitch
