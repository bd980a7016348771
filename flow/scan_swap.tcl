# Scan swap: every flip-flop with a scan twin becomes a scan flop, shift enable on scan_en.
# The reset synchronizers' flops have an asynchronous reset and no twin, so they stay off the chains.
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
    if {$twin eq ""} {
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

save_stage 2_2_scan_swap
