source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM gets a leaf buffer of its own, fed from the net above the register leaf whose driver lies nearest to
# its clock pin, so it is clocked at the registers' depth without loading their leaf.
set leaves [clock_leaf_nets]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry name port
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance 0
    foreach {net source driver} $leaves {
        if {$source ne $port} continue
        lassign [$driver getLocation] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $d < $distance} { set best $driver; set distance $d }
    }
    if {$best eq ""} { utl::error FLW 7033 "no leaf net of $port for macro $name" }
    # One level above the leaf's own input, so that the SRAM, slowed by its clock pin's load, arrives with the
    # registers rather than after them.
    set parent [[$best findITerm A] getNet]
    set above ""
    foreach iterm [$parent getITerms] { if {[$iterm isOutputSignal]} { set above [$iterm getInst] } }
    if {$above ne "" && [[$above getMaster] getName] in [clock_buffer_masters]} { set parent [[$above findITerm A] getNet] }
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 7034 "macro $name clocked from [$parent getName] through [$buffer getName]"
    incr index
}
global_connect

# SCAN CHAIN ORDER
# The chains were stitched by location before the tree stood, so neighbours on a chain often hang on different
# branches, one of them behind a clock gate, and each such link needs hold buffers. Each chain keeps its flops,
# but is run leaf by leaf, the leaves in the chain's own east and west order.
source [expr {[info exists ::env(PLAN_TCL)] ? $::env(PLAN_TCL) : [file join [file dirname [info script]] plan.tcl]}]
# The next flop on a chain. Placement repair may have buffered a flop's output net, so the search goes on
# behind buffers and inverters; the rewiring below joins SI to the flop's own output again.
proc scan_next {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni [clock_buffer_masters]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return ""
}
proc synchronizer_group {name} {
    foreach pattern $::plan(synchronizer) {
        if {[string match $pattern $name]} { return [string range $name 0 [string last . $name]] }
    }
    return ""
}

# RESET-CLEARED FLOPS
# A flop counts as cleared when its D input settles to a constant while the reset ports are held low and every
# other port and flop is unknown, each cell taken by its Liberty function. Each chain must end on such a flop,
# or scan_out stays unknown through reset. The reset ports are found as the ports that reach a synchronizer's D
# through buffers, and the stages of those synchronizers pass on their settled value.
proc cell_outputs {master} {
    if {![info exists ::cell_outputs($master)]} {
        set outputs {}
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell ne ""} {
            foreach pin [get_lib_pins -of_objects $cell] {
                set function [$pin function]
                if {[get_property $pin direction] ne "output" || $function eq ""} continue
                set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
                set form [string map {* & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]]
                dict set outputs [get_name $pin] [list $inputs $form]
            }
        }
        set ::cell_outputs($master) $outputs
    }
    return $::cell_outputs($master)
}
proc settled_value {net depth} {
    if {$net eq "NULL"} { return x }
    set name [$net getName]
    if {[info exists ::settled($name)]} { return $::settled($name) }
    # Logic has no loop but through flops, so the recursion ends; a net still in progress reads unknown. A cone is
    # followed to its end, since an unknown cut short would be kept for a net that other flops share.
    set ::settled($name) x
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [set ::settled($name) [expr {$name in $::reset_nets ? 0 : "x"}]] }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return x }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        if {[synchronizer_group [$inst getName]] ni $::reset_groups} { return x }
        set value [settled_value [[$inst findITerm D] getNet] [expr {$depth + 1}]]
        if {$value ne "x" && [[$driver getMTerm] getName] eq "QN"} { set value [expr {!$value}] }
        return [set ::settled($name) $value]
    }
    set outputs [cell_outputs $master]
    set pin [[$driver getMTerm] getName]
    if {![dict exists $outputs $pin]} { return x }
    lassign [dict get $outputs $pin] inputs form
    set unknown {}
    foreach input $inputs {
        set v($input) [settled_value [[$inst findITerm $input] getNet] [expr {$depth + 1}]]
        if {$v($input) eq "x"} { lappend unknown $input }
    }
    if {[llength $unknown] > 8} { return x }
    set values {}
    for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
        set bit 0
        foreach input $unknown { set v($input) [expr {($code >> $bit) & 1}]; incr bit }
        lappend values [expr $form]
        if {[llength [lsort -unique $values]] > 1} { return x }
    }
    return [set ::settled($name) [lindex $values 0]]
}
proc reset_cleared {flop} {
    return [expr {[settled_value [[$flop findITerm D] getNet] 0] ne "x"}]
}

set ::reset_groups {}
set ::reset_nets {}
foreach inst [$block getInsts] {
    set group [synchronizer_group [$inst getName]]
    if {$group eq "" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            lappend ::reset_groups $group
            lappend ::reset_nets [$net getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [[$driver getMaster] getName] ni [clock_buffer_masters]} break
        set net [[$driver findITerm A] getNet]
    }
}
set ::reset_groups [lsort -unique $::reset_groups]
set ::reset_nets [lsort -unique $::reset_nets]
if {![llength $::reset_nets]} { utl::error FLW 7044 "no port reaches a synchronizer" }
utl::info FLW 7045 "reset ports [join $::reset_nets {, }] into [join $::reset_groups {, }]"

for {set chain 0} {$chain < 16} {incr chain} {
    set head [[$block findInst "scan_in_${chain}_buffer"] findITerm Y]
    # the pin behind the last flop, through any buffers that repair put before the scan_out buffer
    set tail [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
    set path {}
    while {1} {
        set driver ""
        set loads 0
        foreach iterm [[$tail getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads } }
        if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]]} break
        lappend path [list $driver $loads]
        set tail [$driver findITerm A]
        if {$tail eq "NULL"} { utl::error FLW 7043 "scan_out\[$chain\] is driven through [$driver getName]" }
    }
    set flops {}
    set net [$head getNet]
    while {[set flop [scan_next $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$net ne [$tail getNet]} { utl::error FLW 7040 "scan chain $chain does not end at its scan_out buffer" }

    # units: a synchronizer's stages stay together in their order
    set units {}
    set group_of {}
    foreach flop $flops {
        set group [synchronizer_group [$flop getName]]
        if {$group ne "" && [dict exists $group_of $group]} {
            set index [dict get $group_of $group]
            lset units $index [concat [lindex $units $index] [list $flop]]
        } else {
            if {$group ne ""} { dict set group_of $group [llength $units] }
            lappend units [list $flop]
        }
    }

    # leaves, ordered like the chain: east along the south half, back west along the north half
    set leaves {}
    foreach unit $units {
        dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set placed {}
    dict for {leaf members} $leaves {
        set xs 0; set ys 0
        foreach unit $members { lassign [[lindex $unit 0] getLocation] x y; set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}] }
        lappend placed [list $members [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
    }
    set by_y [lsort -real -index 2 $placed]
    set half [expr {[llength $by_y] / 2}]
    set order {}
    foreach entry [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]] { lappend order [list [lindex $entry 0] increasing] }
    foreach entry [lsort -real -decreasing -index 1 [lrange $by_y $half end]] { lappend order [list [lindex $entry 0] decreasing] }
    set sequence {}
    foreach entry $order {
        lassign $entry members direction
        set keyed [lmap unit $members { list $unit [lindex [[lindex $unit 0] getLocation] 0] }]
        foreach item [lsort -real -$direction -index 1 $keyed] { lappend sequence [lindex $item 0] }
    }

    # chain end: the nearest cleared unit moves to the end, from the last leaf where it has one
    set end [lindex $sequence end end]
    if {![reset_cleared $end]} {
        lassign [$end getLocation] x y
        set leaf_start [expr {[llength $sequence] - [llength [lindex $order end 0]]}]
        set best ""
        foreach start [list $leaf_start 0] {
            for {set i $start} {$i < [llength $sequence]} {incr i} {
                set candidate [lindex $sequence $i end]
                if {![reset_cleared $candidate]} continue
                lassign [$candidate getLocation] cx cy
                set d [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $d < $distance} { set best $i; set distance $d }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} { utl::error FLW 7046 "scan chain $chain has no flop that reset clears" }
        set unit [lindex $sequence $best]
        set sequence [linsert [lreplace $sequence $best $best] end $unit]
        utl::info FLW 7047 "scan chain $chain ends on [[lindex $unit end] getName] in place of [$end getName]"
    }
    set ordered [concat {*}$sequence]
    if {[llength $ordered] != [llength $flops]} { utl::error FLW 7041 "scan chain $chain lost flops in reordering" }

    # rewire SI from the scan_in buffer through QN to the scan_out buffer
    set previous [$head getNet]
    foreach flop $ordered {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    # A buffer or inverter that repair put on the old end flop's output and that also drives logic stays on that
    # flop, so a new end flop is joined below the last such cell. Where the cells that stay invert, the cells
    # below them go, so that the chain keeps the parity of its stages.
    if {$previous ne [$tail getNet]} {
        set own_tail [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
        set own_cells {}
        set shared 0
        set inverted 0
        foreach step $path {
            lassign $step driver loads
            if {$loads > 1} { set shared 1 }
            if {$shared} {
                if {[string match INV* [[$driver getMaster] getName]]} { incr inverted }
            } else {
                set own_tail [$driver findITerm A]
                lappend own_cells $driver
            }
        }
        if {$inverted % 2} {
            set tail [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
            set own_nets [list [$tail getNet]]
            foreach cell $own_cells {
                if {[string match INV* [[$cell getMaster] getName]]} { incr inverted }
                lappend own_nets [[$cell findITerm A] getNet]
                odb::dbInst_destroy $cell
            }
            if {$inverted % 2} { utl::error FLW 7048 "scan chain $chain ends through an odd number of inverters" }
        } else {
            set tail $own_tail
        }
    }
    $tail disconnect
    $tail connect $previous
    if {[info exists own_nets]} {
        foreach net $own_nets { if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net } }
        unset own_nets
    }
    utl::info FLW 7042 "scan chain $chain: [llength $ordered] flops over [dict size $leaves] clock leaves"
}

# AXI CLOCK BALANCE
# axi_clk drives about a hundred registers and clk thousands, so the axi_clk tree comes out far shorter. Buffers
# at its root bring the axi_clk registers to the mean arrival of the clk registers that they exchange data with,
# so the crossing holds without hold buffers. The tree builder has no bound between two clocks.
proc mean_latency {pins clock} {
    set times {}
    foreach pin $pins {
        set time [clock_latency $pin $clock slow]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_pins [all_registers -clock axi_clk -clock_pins]
set crossing [concat \
    [get_fanout -from [all_registers -clock axi_clk -output_pins] -endpoints_only -only_cells] \
    [get_fanin -to [all_registers -clock axi_clk -data_pins] -startpoints_only -only_cells]]
set core_pins {}
foreach cell $crossing {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        if {[get_full_name $pin] in [lmap each [all_registers -clock clk -clock_pins] { get_full_name $each }]} {
            lappend core_pins $pin
        }
    }
}
set core_mean [mean_latency $core_pins clk]
if {$core_mean eq ""} { utl::error FLW 7035 "no clk register exchanges data with axi_clk" }
set root [[$block findBTerm axi_clk] getNet]
set added 0
# A build whose routed clk reaches the crossing earlier than this estimate names a larger AXI_BALANCE_GAP.
set balance_gap [expr {[info exists ::env(AXI_BALANCE_GAP)] ? $::env(AXI_BALANCE_GAP) : 12.0}]
while {1} {
    set axi_mean [mean_latency $axi_pins axi_clk]
    set gap [expr {$core_mean - $axi_mean}]
    utl::info FLW 7036 [format "axi_clk %.1f ps, clk at the crossing %.1f ps, gap %.1f ps" $axi_mean $core_mean $gap]
    if {$gap < $balance_gap || $added >= 40} break
    set driver ""
    foreach iterm [$root getITerms] { if {[$iterm isInputSignal]} { set driver [$iterm getInst] } }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] -buffer_name axi_clk_delay -net_name axi_clk_delay \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added
    estimate_parasitics -placement
}
utl::info FLW 7037 "$added delay buffers at the axi_clk root"

# SIGNAL WIRE FIGURES
if {[info exists ::env(CLOCK_WIRE_CAPACITANCE_SCALE)]} {
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layer M5
}

# CONSTRAINTS ON THE TREE
# The port budgets count from the registers' mean clock arrival, so the flow SDC is read again now that the
# tree stands.
set ::clock_tree_built 1
source $::env(LEG_MATCHER_CONSTRAINTS)/leg_matcher_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
