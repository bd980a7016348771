# Clock-tree figures of a layout at the slow corner: insertion delay and skew over the registers and the
# memory clock pins, and the spread of the chain-port registers. Reads CLOCK_DEF, and CLOCK_SPEF if set;
# exits 1 on a figure over its limit or a figure it can't take.
source flow/settings.tcl
source flow/lib.tcl

foreach lef [kit_lefs] { read_lef $lef }
foreach lib [kit_libs $kit_corner] { read_liberty $lib }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $kit_dir/setRC.tcl
# A routed layout comes with its extracted parasitics (CLOCK_SPEF); a placed one gets estimates
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
}

# A report that stops on an error fails
if {[catch {
# Latency of a register's clock pin, midway between its early and late arrival, and the late one
proc latency {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { return "" }
    list [expr {($late + $early) / 2}] $late
}

proc flop_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[get_property $pin is_clock] && [regexp {^(SDF|DFF)} $cell]} {
            lappend found $pin
        }
    }
    return $found
}

set failed 0
proc judge {what value limit} {
    set verdict [expr {$value <= $limit ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} { set ::failed 1 }
    puts [format "%-52s %8.1f ps  limit %6.1f  %s" $what $value $limit $verdict]
}

# Memory clock pins, by the clock that reaches them
# A memory pin on a data net still has arrivals, so a pin counts as clocked only when a clock reaches it.
set blocks 0
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr blocks
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock == 1"] {
        lappend memory_pins $pin
    }
}
if {$blocks && ![llength $memory_pins]} {
    puts "FAIL: $blocks memories, but no memory clock pin"
    set failed 1
}
set memory_clocks [dict create]
foreach pin $memory_pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [latency $pin] eq ""} {
        puts "FAIL: memory clock pin [get_full_name $pin] has no clock arrival"
        set failed 1
        continue
    }
    foreach clock $clocks {
        set name [get_name $clock]
        if {$name ni {clk apb_pclk}} {
            puts "FAIL: memory clock pin [get_full_name $pin] is on $name, which the report doesn't judge"
            set failed 1
            continue
        }
        dict lappend memory_clocks $name $pin
    }
}

foreach clock {clk apb_pclk} {
    set pins [flop_pins [all_registers -clock $clock -clock_pins]]
    if {![llength $pins]} {
        puts "FAIL: $clock reaches no register"
        set failed 1
        continue
    }
    set middles {}
    set lates {}
    foreach pin $pins {
        set figures [latency $pin]
        if {$figures eq ""} { continue }
        lappend middles [lindex $figures 0]
        lappend lates [lindex $figures 1]
    }
    if {[llength $middles] < [llength $pins]} {
        puts "FAIL: [expr {[llength $pins] - [llength $middles]}] registers of $clock have no arrival"
        set failed 1
    }
    set middles [lsort -real $middles]
    set first [lindex $middles 0]
    set last [lindex $middles end]
    puts [format "%s: %d registers, latency %.1f to %.1f ps" $clock [llength $middles] $first $last]
    judge "$clock insertion delay (late)" [tcl::mathfunc::max {*}$lates] $cts_insertion_limit
    judge "$clock skew (spread of register latencies)" [expr {$last - $first}] $cts_skew_limit

    # Memories against the registers
    if {![dict exists $memory_clocks $clock]} continue
    set pins [dict get $memory_clocks $clock]
    foreach pin $pins {
        lassign [latency $pin] middle late
        lappend middles $middle
        lappend lates $late
        if {$middle > $last} {
            set offset [format "%+.1f ps past the latest register" [expr {$middle - $last}]]
        } elseif {$middle < $first} {
            set offset [format "%+.1f ps before the earliest register" [expr {$middle - $first}]]
        } else {
            set offset "within the registers"
        }
        puts [format "memory clock %-44s %8.1f ps  late %8.1f ps  %s" [get_full_name $pin] $middle $late $offset]
    }
    set middles [lsort -real $middles]
    set first [lindex $middles 0]
    set last [lindex $middles end]
    puts [format "%s: %d registers and %d memory clock pins, latency %.1f to %.1f ps" \
              $clock [expr {[llength $middles] - [llength $pins]}] [llength $pins] $first $last]
    judge "$clock insertion delay (late), memories included" [tcl::mathfunc::max {*}$lates] $cts_insertion_limit
    judge "$clock skew (registers and memory clock pins)" [expr {$last - $first}] $cts_skew_limit
}

# Registers on the chain ports: the first behind each west input and the last before each east
# output, through buffers and inverters
proc port_registers {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq ""} { return {} }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} { return [list $inst] }
            set input [single_input $inst]
            if {$input eq ""} { return {} }
            set net [$input getNet]
        }
        return {}
    }
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                } elseif {[single_input $inst] ne "" && [$inst findITerm Y] ne "NULL"} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

set port_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(est|pred)_(in|out)_} [$bterm getName]]} continue
    foreach inst [port_registers $bterm] {
        set pin [[sta::find_instance [$inst getName]] find_pin CLK]
        if {$pin ne "NULL"} { lappend port_pins $pin }
    }
}
set port_pins [flop_pins [lsort -unique $port_pins]]
if {![llength $port_pins]} {
    puts "FAIL: no register on the chain ports"
    set failed 1
} else {
    set middles [lsort -real [lmap pin $port_pins { lindex [latency $pin] 0 }]]
    set first [lindex $middles 0]
    set last [lindex $middles end]
    puts [format "chain-port registers: %d, latency %.1f to %.1f ps" [llength $middles] $first $last]
    judge "spread of the west and east chain-port registers" [expr {$last - $first}] $cts_port_spread_limit
}
} error]} {
    puts "FAIL: the report stopped: $error"
    set failed 1
}
if {$failed} {
    puts "clock_report: FAIL"
    exit 1
}
puts "clock_report: pass"
