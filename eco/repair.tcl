source [file join [file dirname [info script]] load.tcl]
set work $::env(ECO_WORK)

# TIMING BEFORE REPAIR
# Swapped cells keep their old wires until the route stage, so open nets only warn here.
extract_raised $work/2_before_repair.spef -allow_connection_faults
report_slack "before repair"

# CELLS FOR REPAIR
# The kit's banned cells and the flow's own bars stay out, and SLVT too unless setup needs it.
set_dont_use [get_lib_cells -quiet [lmap name [dict keys $banned] { string cat */ $name }]]
set_dont_use [get_lib_cells -quiet [lmap pattern $::env(ECO_DONT_USE) { string cat */ $pattern }]]
set_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
set_opt_config -keep_logic 1 -keep_sizing_vt 1

# CELLS AS FROZEN
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers
global_route -start_incremental
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again}

# The frozen cells keep their masters at first, since a wider cell would have to leave its frozen place, so repair
# only adds buffers. Sizing and SLVT join only if setup still fails.
set frozen_cells [get_cells *]
set_dont_touch $frozen_cells
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_options
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only {*}$repair_options
unset_dont_touch $frozen_cells
if {[worst_slack max slow] < 0 || [worst_slack max fast] < 0} {
    utl::warn ECO 6 "setup still fails with buffers on LVT cells alone; sizing and SLVT cells join the repair"
    unset_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
    set_dont_use [get_lib_cells -quiet [lmap name [dict keys $banned] { string cat */ $name }]]
    set_dont_use [get_lib_cells -quiet [lmap pattern $::env(ECO_DONT_USE) { string cat */ $pattern }]]
    set_opt_config -keep_sizing_vt 0
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_options
}

report_slack "after repair, before placement"

# INPUT HOLD WITHOUT A PORT DRIVER
# The chip's timing views carry no port driver, so an input must meet hold with an ideal edge at its pin too,
# or the views would carry a hold requirement above the neighbour's budget. The views' constraints replace the
# flow's for this last pass, and it adds buffers on input paths alone: the rest meets the larger flow margin.
set ::scan_free 0
read_sdc -mode views $::env(LEG_ROOT)/constraints/leg_matcher_views.sdc
set_propagated_clock [all_clocks]
report_slack "without a port driver, before the input pass"
set_dont_touch $frozen_cells
repair_timing -hold -hold_margin $::env(ECO_INPUT_HOLD_MARGIN) -hold_missed_only {*}$repair_options
unset_dont_touch $frozen_cells

# PLACEMENT OF NEW AND RESIZED CELLS
# Repair may shift a neighbour to make room. Such cells go back to their frozen places, and every unchanged cell
# is locked while the legalizer runs, so that only new and resized cells move.
set added {}
set resized {}
set locked {}
set returned 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        dict set added $name 1
    } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        dict set resized $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $start $name] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            puts "RETURNED $name"
            $inst setOrient $orient
            $inst setLocation $x $y
            incr returned
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO CELLS returned to their frozen places: $returned"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# NETS WHOSE PINS CHANGED OR MOVED
set touched {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {[dict exists $added $name] || [dict exists $resized $name]}]
    if {!$changed && [lrange [dict get $start $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        set changed 1
        incr moved
    }
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
if {[file exists $work/1_swap_nets.txt]} {
    set handle [open $work/1_swap_nets.txt]
    foreach name [split [string trim [read $handle]] \n] {
        if {$name eq ""} continue
        dict set touched $name 1
        # A move in place marks the net for the incremental global route.
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            $inst setLocation {*}[$inst getLocation]
        }
    }
    close $handle
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Repair also takes the wires off the nets that it changed.
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { incr open }
}
puts "ECO CELLS added [dict size $added], resized [dict size $resized], moved $moved"
puts "ECO NETS with changed or moved pins [dict size $touched], without wires for the router $open"
set slvt 0
set counted 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![string match "*_ASAP7_75t_*" $master]} continue
    incr counted
    if {[string match "*_SL" $master]} { incr slvt }
}
puts [format "ECO SLVT %d of %d cells (%.2f%%)" $slvt $counted [expr {100.0 * $slvt / $counted}]]
report_slack "without a port driver, after the input pass, new nets estimated"
write_db $work/2_repair.odb
