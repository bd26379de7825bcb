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
    set parent [[$best findITerm A] getNet]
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
while {1} {
    set axi_mean [mean_latency $axi_pins axi_clk]
    set gap [expr {$core_mean - $axi_mean}]
    utl::info FLW 7036 [format "axi_clk %.1f ps, clk at the crossing %.1f ps, gap %.1f ps" $axi_mean $core_mean $gap]
    if {$gap < 12.0 || $added >= 40} break
    set driver ""
    foreach iterm [$root getITerms] { if {[$iterm isInputSignal]} { set driver [$iterm getInst] } }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] -buffer_name axi_clk_delay -net_name axi_clk_delay \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added
    estimate_parasitics -placement
}
utl::info FLW 7037 "$added delay buffers at the axi_clk root"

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
