# DESIGN AND WIRE SETTINGS
# The settings of the tree step and of the clock report, at the slow corner alone.
define_corners slow
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
read_db $::env(STAGE_DB)
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(LEG_ROOT)/flow/layer_rc.tcl"}]
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
}
if {![info exists ::env(LEG_MATCHER_CONSTRAINTS)]} { set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints }
set ::clock_tree_built 1
read_sdc $::env(LEG_MATCHER_CONSTRAINTS)/leg_matcher_func.sdc
set_propagated_clock [all_clocks]
source $::env(LEG_ROOT)/flow/clock_nets.tcl
set block [ord::get_db_block]

# CROSSING REGISTERS
# The clk registers joined by a path to an axi_clk register, as the clock report finds them.
set crossing [concat \
    [get_fanout -from [all_registers -clock axi_clk -output_pins] -endpoints_only -only_cells] \
    [get_fanin -to [all_registers -clock axi_clk -data_pins] -startpoints_only -only_cells]]
# A register on paths both ways counts twice, as in the clock report, so that the means agree.
set clk_pins [lmap pin [all_registers -clock clk -clock_pins] { get_full_name $pin }]
set sinks {}
foreach cell $crossing {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        if {[get_full_name $pin] in $clk_pins} { lappend sinks [get_full_name $pin] }
    }
}
if {![llength $sinks]} { utl::error FLW 7060 "no clk register exchanges data with axi_clk" }

# PATHS
# Each sink's path up to the port, as a list of levels from the root down: driver input pin, driver output pin,
# net, and the pin on the path that the net feeds.
proc driver_input {inst} {
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] == 1} { return [get_full_name $inputs] }
    foreach pin $inputs { if {[get_property $pin is_clock]} { return [get_full_name $pin] } }
    utl::error FLW 7061 "no clock input on [get_full_name $inst]"
}

proc clock_path {sink} {
    set levels {}
    set pin $sink
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects [get_pins $pin]]
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} { return [linsert $levels 0 [list "" [get_full_name $port] [get_full_name $net] $pin]] }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set input [driver_input [get_cells -of_objects $driver]]
        set levels [linsert $levels 0 [list $input [get_full_name $driver] [get_full_name $net] $pin]]
        set pin $input
    }
    utl::error FLW 7062 "no port above $sink"
}

set paths {}
foreach sink [lsort -unique $sinks] { dict set paths $sink [clock_path $sink] }
set path_nets {}
dict for {sink levels} $paths {
    foreach level $levels { dict incr path_nets [lindex $level 2] }
}

# ROUTED WIRE
# Length by layer and via count by cut layer of each path net.
proc routed_wire {name} {
    set net [$::block findNet $name]
    set lengths {}
    set vias {}
    if {[$net getWire] eq "NULL"} { return [list $lengths $vias] }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            dict incr vias [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
            set length [expr {(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / 1000.0}]
            dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        }
    }
    return [list $lengths $vias]
}

# STEINER LENGTH
# Rectilinear Steiner length from the pins: exact up to three pins, iterated one-Steiner on the Hanan grid up to
# twelve, and the spanning tree above, which reads a few percent long.
proc spanning_length {points} {
    set count [llength $points]
    set inside(0) 1
    for {set i 1} {$i < $count} {incr i} { set reach($i) 1e30 }
    set last 0
    set total 0.0
    for {set step 1} {$step < $count} {incr step} {
        lassign [lindex $points $last] lx ly
        set best -1
        for {set i 1} {$i < $count} {incr i} {
            if {[info exists inside($i)]} continue
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $lx) + abs($y - $ly)}]
            if {$d < $reach($i)} { set reach($i) $d }
            if {$best < 0 || $reach($i) < $reach($best)} { set best $i }
        }
        set inside($best) 1
        set total [expr {$total + $reach($best)}]
        set last $best
    }
    return $total
}

proc steiner_length {name} {
    set net [$::block findNet $name]
    set points {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    set xs [lsort -unique -real [lmap point $points { lindex $point 0 }]]
    set ys [lsort -unique -real [lmap point $points { lindex $point 1 }]]
    if {[llength $points] <= 3} {
        return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
    set length [spanning_length $points]
    if {[llength $points] > 12} { return $length }
    while {1} {
        set best ""
        foreach x $xs {
            foreach y $ys {
                if {[list $x $y] in $points} continue
                set trial [spanning_length [concat $points [list [list $x $y]]]]
                if {$trial < $length - 1e-6 && ($best eq "" || $trial < [lindex $best 0])} { set best [list $trial $x $y] }
            }
        }
        if {$best eq ""} break
        lassign $best length x y
        lappend points [list $x $y]
    }
    return $length
}

# MEASUREMENT
# Arrivals are the clock report's midpoint of early and late, so the symmetric derates cancel. Level 0 is the
# port, whose driving cell shows in its wire delay.
proc wire_capacitance {net} {
    with_output_to_variable text { report_net -digits 3 $net }
    if {![regexp {Wire capacitance:\s+([-0-9.e]+)} $text -> value]} {
        utl::error FLW 7064 "no wire capacitance in the net report of $net"
    }
    return $value
}

proc measure {source} {
    global paths path_nets arrival slew
    array unset arrival
    array unset slew
    foreach {sink levels} $paths {
        foreach level $levels {
            lassign $level input output net load
            foreach pin [list $input $output $load] {
                if {$pin eq "" || [info exists arrival($pin)]} continue
                set object [get_pins -quiet $pin]
                if {$object eq ""} {
                    if {[get_ports -quiet $pin] eq ""} { utl::error FLW 7065 "no pin or port $pin" }
                    set arrival($pin) 0.0
                    set slew($pin) 0.0
                    continue
                }
                set arrival($pin) [clock_latency $object clk slow]
                if {$arrival($pin) eq ""} { utl::error FLW 7066 "clk does not reach $pin" }
                set slew($pin) [get_property $object slew_max_rise]
            }
        }
    }
    set result {}
    dict for {sink levels} $paths {
        set rows {}
        foreach level $levels {
            lassign $level input output net load
            set cell [expr {$input eq "" ? 0.0 : $arrival($output) - $arrival($input)}]
            set wire [expr {$arrival($load) - $arrival($output)}]
            set input_slew [expr {$input eq "" ? 0.0 : $slew($input)}]
            lappend rows [list $cell $wire $input_slew $slew($load)]
        }
        dict set result $sink [list $arrival($sink) $rows]
    }
    set nets {}
    foreach net [dict keys $path_nets] {
        dict set nets $net [list [wire_capacitance $net] [rsz::sum_parasitic_network_resist [get_nets $net]]]
    }
    dict set ::measured $source [list $result $nets]
}

set sources {estimate}
if {[info exists ::env(ESTIMATE_SPEF)]} {
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
} else {
    estimate_parasitics -placement
}
measure estimate
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
    measure extracted
    lappend sources extracted
}

# MEAN ARRIVAL AND LEVELS
# Levels are counted from the root, over the sinks whose path reaches them.
set depth 0
dict for {sink levels} $paths { set depth [expr {max($depth, [llength $levels])}] }
foreach source $sources {
    lassign [dict get $::measured $source] result
    set total 0.0
    foreach sink $sinks { set total [expr {$total + [lindex [dict get $result $sink] 0]}] }
    puts [format "MEAN %s clk at %d crossing registers %.2f ps" $source [llength $sinks] [expr {$total / [llength $sinks]}]]
}
foreach source $sources {
    lassign [dict get $::measured $source] result
    for {set k 0} {$k < $depth} {incr k} {
        set count 0
        set sums {0.0 0.0 0.0 0.0}
        foreach sink $sinks {
            set row [lindex [dict get $result $sink] 1 $k]
            if {$row eq ""} continue
            incr count
            set sums [lmap sum $sums value $row { expr {$sum + $value} }]
        }
        lassign [lmap sum $sums { expr {$sum / $count} }] cell wire input_slew load_slew
        # mean over all sinks, each sink counting zero where its path is shorter
        set share [expr {double($count) / [llength $sinks]}]
        puts [format "LEVEL %s %2d sinks %4d cell %6.2f wire %6.2f slew in %6.2f at load %6.2f weighted cell %6.2f wire %6.2f" \
            $source $k $count $cell $wire $input_slew $load_slew [expr {$cell * $share}] [expr {$wire * $share}]]
    }
}

# NETS ON THE PATHS
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { puts "LAYER [$layer getName] [$layer getDirection]" }
}
foreach net [dict keys $path_nets] {
    lassign [routed_wire $net] lengths vias
    set routed 0.0
    dict for {layer length} $lengths { set routed [expr {$routed + $length}] }
    set odb_net [$block findNet $net]
    set rule [expr {[$odb_net getNonDefaultRule] eq "NULL" ? "-" : [[$odb_net getNonDefaultRule] getName]}]
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    set master [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    set line [format "NET %s sinks_below %d driver %s pins %d rule %s steiner %.2f routed %.2f" $net [dict get $path_nets $net] \
        $master [expr {[llength [$odb_net getITerms]] + [llength [$odb_net getBTerms]]}] $rule [steiner_length $net] $routed]
    foreach source $sources {
        lassign [dict get [lindex [dict get $::measured $source] 1] $net] capacitance resistance
        append line [format " %s_wire_cap %.3f %s_res %.1f" $source $capacitance $source $resistance]
    }
    dict for {layer length} $lengths { append line [format " len_%s %.2f" $layer $length] }
    dict for {layer count} $vias { append line " via_$layer $count" }
    puts $line
}

# REPRESENTATIVE PATHS
# The earliest and latest sinks and the one nearest the mean, by the last source.
lassign [dict get $::measured [lindex $sources end]] result
set times [lmap sink [dict keys $result] { list $sink [lindex [dict get $result $sink] 0] }]
set sorted [lsort -real -index 1 $times]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 1 }]] / [llength $times]}]
set nearest [lindex [lsort -real -index 1 [lmap entry $times { list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}] }]] 0 0]
set chosen [lsort -unique [list [lindex $sorted 0 0] [lindex $sorted end 0] $nearest]]
if {[info exists ::env(CLOCK_SINKS)]} { set chosen [concat $chosen $::env(CLOCK_SINKS)] }
foreach sink $chosen {
    if {![dict exists $paths $sink]} { utl::error FLW 7063 "$sink is no crossing register" }
    set k 0
    foreach level [dict get $paths $sink] {
        lassign $level input output net load
        set master [expr {$input eq "" ? "port" : [get_property [get_cells -of_objects [get_pins $output]] ref_name]}]
        set line [format "PATH %s %2d %s %s" $sink $k $net $master]
        foreach source $sources {
            lassign [lindex [dict get [lindex [dict get $::measured $source] 0] $sink] 1 $k] cell wire input_slew load_slew
            append line [format " %s cell %.2f wire %.2f slew %.2f" $source $cell $wire $input_slew]
        }
        puts $line
        incr k
    }
}
