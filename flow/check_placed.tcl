# Gates of the placed layout: constraints, macros and supplies. Any fault ends the run with exit 1.
# CHECK_DB names another database in place of the place stage's.
source flow/settings.tcl
source flow/lib.tcl

read_kit_libraries
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_db $::env(FLOW_OUT)/3_3_place.odb
}
set block [ord::get_db_block]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}

# Names that match nothing
# Every object query of the SDC is watched, and so is what the reader prints, so that an empty match
# fails whether or not the tool warns about it
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::${command}_unwatched
    proc ::sta::$command {args} [string map [list @COMMAND@ $command] {
        set found [::sta::@COMMAND@_unwatched {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "@COMMAND@ [lindex $args end]" }
        return $found
    }]
    rename ::$command {}
    interp alias {} ::$command {} ::sta::$command
}

# The reader's messages are captured whole; an error in the SDC fails too
proc read_watched {label script} {
    set ::unmatched {}
    set ::read_error ""
    with_output_to_variable ::read_text [list catch [list uplevel #0 $script] ::read_error]
    if {$::read_error ne ""} { fault "$label: $::read_error" }
    foreach line [split $::read_text \n] {
        if {[string match -nocase {*not found*} $line]} { fault "$label: $line" }
    }
    foreach query [lsort -unique $::unmatched] { fault "$label: $query matches nothing" }
}

# The flow's constraints, with the test pins free, come first: they are the ones timed below
read_watched "constraints of the flow" read_flow_constraints

# Unconstrained endpoints
# The resets are asynchronous inputs with a set_max_delay bound and no input delay. Where a synchronizer
# samples its pin at a D pin, check_setup counts that pin as unconstrained although the bound times it.
set report_file $::env(FLOW_OUT)/check_placed_setup.txt
check_setup -verbose > $report_file
set handle [open $report_file]
set report [read $handle]
close $handle
set kind ""
set counts {}
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*?)\.?$} $line -> count kind]} {
        dict set counts $kind $count
        continue
    }
    if {$kind eq "" || ![regexp {^\s+(\S.*)$} $line -> name]} continue
    dict incr counts $kind -1
    if {[string match {*missing set_input_delay*} $kind] && $name in $check_asynchronous_inputs} continue
    if {[string match {*unconstrained endpoints*} $kind] && [lindex [split $name .] 0] in $reset_synchronizers
        && [string match */D $name]} continue
    fault "check_setup: $kind: $name"
}
dict for {kind count} $counts {
    if {$count > 0} { fault "check_setup: $count $kind, not named in its report" }
}

# The other modes' constraints, for names alone
set ::sdc_test_free 0
read_watched "constraints of mode func" { read_sdc constraints/func.sdc }
read_watched "constraints of mode shift" { read_sdc constraints/shift.sdc }

# Macros
# Inside the die, on the manufacturing grid, apart, and turned R0 or MY alone
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fault [format "macro %s at %.4f %.4f um is off the %d-unit manufacturing grid" $name [um $x] [um $y] $grid]
    }
    if {[$inst getOrient] ni $check_macro_orientations} {
        fault "macro $name is turned [$inst getOrient], not one of $check_macro_orientations"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            fault "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Supplies
# Every supply pin is on a supply net of its own kind, and each supply net passes check_power_grid
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets [$net getName] }
}
if {![llength $supply_nets]} { fault "the block has no supply net" }
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr loose] <= 20} {
                set on [expr {$net eq "NULL" ? "no net" : "[$net getName] ([$net getSigType])"}]
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] ($kind) is on $on"
            }
        }
    }
}
if {$loose > 20} { fault "[expr {$loose - 20}] more supply pins are off their supply nets" }
foreach net $supply_nets {
    if {[catch {check_power_grid -net $net -error_file $::env(FLOW_OUT)/check_placed_$net.rpt} result] || !$result} {
        fault "check_power_grid rejects $net: $result"
    }
}

if {[llength $faults]} {
    puts "check_placed: [llength $faults] faults"
    exit 1
}
puts "check_placed: clean"
