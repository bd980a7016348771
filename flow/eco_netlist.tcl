# Netlist that the ECO brings into the released layout: the changed RTL's synthesized netlist with the
# scan swap and the released chains, so that only the change differs from the layout. Each new scan
# register follows the register of its unit on the same clock net whose name is closest to its own.
source flow/settings.tcl
source flow/lib.tcl

read_kit
read_verilog $::env(ECO_SYNTH)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Scan swap, as in the floorplan stage
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq "" || [lindex [split [$inst getName] .] 0] in $reset_synchronizers} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_en
}

# Released chains
set handle [open $::env(ECO_CHAINS)]
set chains {}
while {[gets $handle line] >= 0} { dict set chains {*}$line }
close $handle

set on_chain {}
dict for {chain elements} $chains {
    foreach element $elements {
        lassign $element kind name
        if {$kind eq "flop"} { dict set on_chain $name $chain }
    }
}

proc clock_net {inst} { [[$inst findITerm CLK] getNet] getName }

proc common_prefix {a b} {
    set length 0
    while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} { incr length }
    return $length
}

# New scan registers and the register that each follows. A new unit's registers follow one of the
# unit around it.
set added {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [dict exists $on_chain [$inst getName]]} continue
    set name [$inst getName]
    set unit [string range $name 0 [string last . $name]]
    set best ""
    while {$best eq "" && $unit ne ""} {
        set best_length -1
        dict for {other chain} $on_chain {
            if {![string equal -length [string length $unit] $unit $other]} continue
            set candidate [$block findInst $other]
            if {$candidate eq "NULL"} { error "released scan register $other is not in the new netlist" }
            if {[clock_net $candidate] ne [clock_net $inst]} continue
            set length [common_prefix $name $other]
            if {$length > $best_length || ($length == $best_length && [string compare $other $best] < 0)} {
                set best $other
                set best_length $length
            }
        }
        if {$best eq ""} { set unit [string range $unit 0 [string last . [string trimright $unit .]]] }
    }
    if {$best eq ""} { error "no register on the clock net of $name" }
    dict lappend added $best $name
    puts "New scan register $name follows $best on chain [dict get $on_chain $best]"
}

# Chains with the new registers
set lockup_master [$db findMaster $scan_lockup_cell]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {chain elements} $chains {
    set ordered {}
    foreach element $elements {
        lappend ordered $element
        lassign $element kind name
        if {[dict exists $added $name]} {
            foreach new [dict get $added $name] { lappend ordered [list flop $new] }
        }
    }

    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous_net

    set previous ""
    foreach element $ordered {
        lassign $element kind name
        if {$kind eq "lockup"} {
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "released scan register $name is not in the new netlist" }
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain_net_$name"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous $inst
    }

    # scan_out, tied low in the RTL, comes from the chain's last register
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    if {$out_net ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal] && [llength [$out_net getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
    }
    $scan_out connect $previous_net
    puts "Chain $chain: [llength [lsearch -all -index 0 $ordered flop]] registers"
}

write_verilog $::env(ECO_NETLIST)

# Chain list of the ECO, as the floorplan's scan stitching writes it
set out [open [file rootname $::env(ECO_NETLIST)]_scan_chains.txt w]
dict for {chain elements} $chains {
    set flops [lsearch -all -inline -index 0 $elements flop]
    set count [llength $flops]
    foreach flop $flops {
        if {[dict exists $added [lindex $flop 1]]} { incr count [llength [dict get $added [lindex $flop 1]]] }
    }
    puts $out "chain $chain $count"
    foreach flop $flops {
        puts $out "  [lindex $flop 1]"
        if {[dict exists $added [lindex $flop 1]]} {
            foreach new [dict get $added [lindex $flop 1]] { puts $out "  $new" }
        }
    }
}
close $out
