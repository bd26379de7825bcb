source [expr {[info exists ::env(PLAN_TCL)] ? $::env(PLAN_TCL) : [file join [file dirname [info script]] plan.tcl]}]

# SCAN CHAINS
# Sixteen chains by location after global placement: chain 15 holds the axi_clk flops, chains 0 to 14 share the
# clk flops in horizontal bands. Each chain runs east along the south half of its band and back west along the
# north half, so both ends lie near the scan pins on the west edge. A synchronizer's stages stay together in
# stage order, so no chain ends on a first stage.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin in {A CLK}} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# Groups of flops that move as one: synchronizers by name, ordered by stage, and every other flop alone.
set units {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} { utl::error FLW 7020 "scan flop $name has no clock port behind it" }
    set group ""
    foreach pattern $::plan(synchronizer) {
        if {[string match $pattern $name]} { set group [string range $name 0 [string last . $name]] }
    }
    if {$group ne ""} {
        dict lappend synchronizers [list $domain $group] $inst
    } else {
        lappend units [list $domain [list $inst]]
    }
}
dict for {key members} $synchronizers {
    set ordered [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $members]
    lappend units [list [lindex $key 0] $ordered]
}

# Location of a unit: its first flop's.
proc unit_place {unit} {
    lassign [[lindex $unit 1 0] getLocation] x y
    return [list $x $y]
}

set core_units {}
set axi_units {}
foreach unit $units {
    switch [lindex $unit 0] {
        clk { lappend core_units $unit }
        axi_clk { lappend axi_units $unit }
        default { utl::error FLW 7021 "scan flop [[lindex $unit 1 0] getName] is clocked from [lindex $unit 0]" }
    }
}

# Orders one chain's units: east along the south half, then west along the north half.
proc chain_order {units} {
    set placed [lmap unit $units { list $unit {*}[unit_place $unit] }]
    set by_y [lsort -real -index 2 $placed]
    set half [expr {[llength $by_y] / 2}]
    set south [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set north [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
    return [lmap entry [concat $south $north] { lindex $entry 0 }]
}

# Core flops in fifteen bands of equal count, from south to north.
set core_chains 15
set by_y [lsort -real -index 1 [lmap unit $core_units { list $unit [lindex [unit_place $unit] 1] }]]
set count [llength $by_y]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [chain_order [lmap entry [lrange $by_y $first $last] { lindex $entry 0 }]]
}
lappend chains [chain_order $axi_units]

# A buffer from net input to net output beside a scan port, placed at the core edge next to its pin.
proc port_buffer {name input output port} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$core xMin] [expr {max([$core yMin], [$pin yMin] - 135)}]
    $buffer setPlacementStatus PLACED
}

# Wires each chain from scan_in through SI and QN to scan_out, with a buffer at each port; the tie cell that held
# scan_out low goes.
set chain 0
foreach units $chains {
    set flops [concat {*}[lmap unit $units { lindex $unit 1 }]]
    if {![llength $flops]} { utl::error FLW 7022 "scan chain $chain is empty" }
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $port_in connect $previous
    }
    set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer "scan_in_$chain" $previous $buffered $port_in
    set previous $buffered
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                utl::error FLW 7024 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
        }
        $out disconnect
        odb::dbNet_destroy $tied
    }
    set last [odb::dbNet_create $block "scan_out_$chain"]
    $out connect $last
    port_buffer "scan_out_$chain" $previous $last $out
    utl::info FLW 7023 "scan chain $chain: [llength $flops] flops"
    incr chain
}
global_connect
