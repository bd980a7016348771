# Scan swap: every flip-flop with a scan twin becomes a scan flop, shift enable on scan_en.
# The reset synchronizers' flops stay off the chains: with scan_mode high nothing reads them, and the
# first stage samples a pin with no relation to either clock.
source flow/settings.tcl
source flow/lib.tcl

open_stage $::env(FLOW_OUT)/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq "" || [lindex [split [$inst getName] .] 0] in $reset_synchronizers} {
        lappend kept [$master getName]
        continue
    }
    # The twin has more pins, so the instance is made anew under its own name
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
    incr swapped
}
puts "Scan swap: $swapped flip-flops swapped; kept [llength $kept]: [lsort -unique $kept]"

# Test bypass of the reset synchronizers
# Synthesis builds the bypass mux as OA222, whose third term repeats the other two's data (the
# consensus term). That term passes the raw reset with scan_mode low, past the synchronizer, so it is
# dropped: the cell becomes OA22 on the same nets, which is the same function.
set bypasses 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^OA222x\d+_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> tail]} continue
    if {[lsearch -exact $reset_synchronizers [lindex [split $name .] 0]] < 0} continue
    set nets {}
    foreach pin {A1 A2 B1 B2 C1 C2 Y} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    if {[dict get $nets C1] ne [dict get $nets A2] || [dict get $nets C2] ne [dict get $nets B2]} continue
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster OA22x2_$tail] $name]
    foreach pin {A1 A2 B1 B2 Y} { [$inst findITerm $pin] connect [dict get $nets $pin] }
    incr bypasses
}
puts "Reset bypasses rebuilt without the consensus term: $bypasses of [llength $reset_synchronizers]"

save_stage 2_2_scan_swap
