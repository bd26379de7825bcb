# DESIGN AND CORNERS
set corners {slow typical fast}
define_corners {*}$corners
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(TYPICAL_LIBS) { read_liberty -corner typical $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(STAGE_DB)
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(LEG_ROOT)/flow/layer_rc.tcl"}]
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
}
if {![info exists ::env(LEG_MATCHER_CONSTRAINTS)]} { set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints }
set ::clock_tree_built 1
# A routed database is timed on its extracted wires at every corner; read once, a SPEF reaches only one.
if {$::env(STAGE_SPEF) ne ""} {
    foreach corner $corners { read_spef -corner $corner $::env(STAGE_SPEF) }
} else {
    estimate_parasitics -placement
}
read_sdc $::env(LEG_MATCHER_CONSTRAINTS)/leg_matcher_func.sdc
set_propagated_clock [all_clocks]

source $::env(LEG_ROOT)/flow/clock_nets.tcl

# One line for a group of register clock pins: count, mean, earliest, latest and the largest gap to the mean.
proc summary {label clock corner pins} {
    set times {}
    foreach pin $pins {
        set time [clock_latency $pin $clock $corner]
        if {$time ne ""} { lappend times [list $time [get_full_name $pin]] }
    }
    if {![llength $times]} {
        puts "CLOCK $clock $corner $label: no register"
        return {}
    }
    set values [lmap entry $times { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sorted [lsort -real -index 0 $times]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set worst [expr {max($high - $mean, $mean - $low)}]
    puts [format "CLOCK %s %s %-10s registers %5d mean %7.1f min %7.1f max %7.1f spread %6.1f worst from mean %6.1f ps" \
        $clock $corner $label [llength $values] $mean $low $high [expr {$high - $low}] $worst]
    puts "  earliest $low_pin, latest $high_pin"
    return $mean
}

# REGISTER GROUPS
# Port registers start or end a port path; crossing registers are joined by a path to a register of the other
# clock. Sign-off holds only the port registers to its window.
proc clock_pins_of {instances clock} {
    set pins {}
    foreach inst $instances {
        foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] { lappend pins $pin }
    }
    set mine [all_registers -clock $clock -clock_pins]
    set names [lmap pin $mine { get_full_name $pin }]
    lmap pin $pins { expr {[get_full_name $pin] in $names ? $pin : [continue]} }
}

proc is_macro {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# The budgets of the functional mode: clocks, resets and scan ports have none.
proc budgeted {ports} {
    lmap port $ports { expr {[regexp {^(clk|axi_clk|rst_n|axi_rst_n|scan_.*)$} [get_full_name $port]] ? [continue] : $port} }
}
set port_registers {}
foreach cell [concat \
        [get_fanout -from [budgeted [all_inputs]] -endpoints_only -only_cells] \
        [get_fanin -to [budgeted [all_outputs]] -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne "" && ![is_macro $cell]} { dict set port_registers [get_full_name $cell] $cell }
}
set port_registers [dict values $port_registers]

foreach {clock other} {clk axi_clk axi_clk clk} {
    set from_other [get_fanout -from [all_registers -clock $other -output_pins] -endpoints_only -only_cells]
    set to_other [get_fanin -to [all_registers -clock $other -data_pins] -startpoints_only -only_cells]
    set crossing($clock) [concat $from_other $to_other]
}

# REPORT
set means {}
foreach corner $corners {
    foreach clock {clk axi_clk} {
        set registers [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
        set macros [lmap pin $registers { expr {[is_macro [get_cells -of_objects $pin]] ? $pin : [continue]}}]
        set registers [lmap pin $registers { expr {[is_macro [get_cells -of_objects $pin]] ? [continue] : $pin}}]
        summary all $clock $corner $registers
        summary ports $clock $corner [clock_pins_of $port_registers $clock]
        dict set means $corner $clock [summary crossing $clock $corner [clock_pins_of $crossing($clock) $clock]]
        summary macros $clock $corner $macros
    }
    set gap [expr {[dict get $means $corner axi_clk] - [dict get $means $corner clk]}]
    puts [format "CLOCK crossing %s axi_clk minus clk at the crossing registers %6.1f ps" $corner $gap]
}

# CROSSING PATHS
# The worst setup and hold slack of the paths from each clock to the other, at each corner.
proc worst_crossing {from to side corner} {
    with_output_to_variable text {
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -scenes $corner -format end -digits 1
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s([-0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "no $side path from $from to $to at $corner" }
    return $worst
}
foreach corner $corners {
    foreach {from to} {clk axi_clk axi_clk clk} {
        puts [format "CLOCK crossing paths %s %s to %s setup %6.1f ps hold %6.1f ps" $corner $from $to \
            [worst_crossing $from $to max $corner] [worst_crossing $from $to min $corner]]
    }
}

# CROSSING BOUNDS
# A build that sets CROSSING_GAP_BOUND fails where axi_clk and clk part by more at a corner, or where a crossing
# path keeps less hold slack at the fast corner than CROSSING_HOLD_MARGIN.
if {[info exists ::env(CROSSING_GAP_BOUND)]} {
    set faults 0
    foreach corner $corners {
        set gap [expr {[dict get $means $corner axi_clk] - [dict get $means $corner clk]}]
        if {abs($gap) > $::env(CROSSING_GAP_BOUND)} {
            puts [format "CLOCK CHECK FAIL: axi_clk minus clk %.1f ps at %s, bound %s ps" $gap $corner $::env(CROSSING_GAP_BOUND)]
            incr faults
        }
    }
    foreach {from to} {clk axi_clk axi_clk clk} {
        set hold [worst_crossing $from $to min fast]
        if {$hold < $::env(CROSSING_HOLD_MARGIN)} {
            puts [format "CLOCK CHECK FAIL: hold %.1f ps from %s to %s at fast, margin %s ps" $hold $from $to $::env(CROSSING_HOLD_MARGIN)]
            incr faults
        }
    }
    if {$faults} {
        puts "CLOCK CHECK FAIL: $faults faults"
        exit 1
    }
    puts "CLOCK CHECK PASS: gap within $::env(CROSSING_GAP_BOUND) ps at every corner, crossing hold at least $::env(CROSSING_HOLD_MARGIN) ps"
}

# CLOCK CELLS
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|CKINV)} $master]} continue
    set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$out eq "" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK" && ![sta::is_clock [sta::find_pin [$inst getName]/[[$out getMTerm] getName]]]} continue
    dict incr cells $master
}
dict for {master count} $cells { puts "CLOCK cell $master $count" }
set slvt [llength [lmap master [dict keys $cells] { expr {[string match *_SL $master] ? $master : [continue]} }]]
puts "CLOCK cells in SLVT: $slvt kinds"
