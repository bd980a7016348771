# Scan chains of the released layout, as the ECO's netlist must repeat them: for each chain, from
# scan_in to scan_out, its scan flops and lockup latches in order. Buffers on the way are left out.
source flow/settings.tcl
source flow/lib.tcl

open_stage $::env(ECO_START)
set block [ord::get_db_block]

# The cell that drives a net, through buffers and pairs of inverters that repair added
proc chain_source {net} {
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SI] ne "NULL" || [string match scan_lockup_* [$inst getName]]
            || [string match scan_in_buffer_* [$inst getName]]} {
            if {$inverted} { error "an odd number of inverters drives [$net getName]" }
            return $inst
        }
        if {[regexp {^INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "chain passes [$inst getName] ($master), which is no buffer or inverter"
        }
        set net [[single_input $inst] getNet]
    }
}

set out [open $::env(ECO_CHAINS) w]
for {set chain 0} {$chain <= $scan_pclk_chain} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set elements {}
    while 1 {
        set inst [chain_source $net]
        if {$inst eq ""} { error "chain $chain: no source behind [$net getName]" }
        set name [$inst getName]
        if {[string match scan_in_buffer_* $name]} break
        if {[$inst findITerm SI] ne "NULL"} {
            set elements [linsert $elements 0 [list flop $name]]
            set net [[$inst findITerm SI] getNet]
        } else {
            set elements [linsert $elements 0 [list lockup $name]]
            set net [[$inst findITerm D] getNet]
        }
    }
    if {$name ne "scan_in_buffer_$chain"} { error "chain $chain starts at $name" }
    puts $out [list $chain $elements]
    puts "Chain $chain: [llength [lsearch -all -index 0 $elements flop]] flops, [llength [lsearch -all -index 0 $elements lockup]] lockups"
}
close $out
