source [expr {[info exists ::env(PLAN_TCL)] ? $::env(PLAN_TCL) : [file join [file dirname [info script]] plan.tcl]}]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::plan(die_width) [expr {[$die xMax] / double($micron)}]
set ::plan(die_height) [expr {[$die yMax] / double($micron)}]
set core_left [expr {$::plan(margin)}]
set core_bottom [expr {$::plan(margin)}]

# Ports of a list of patterns, in the order given, bus bits from the least.
proc plan_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
        }]]
        if {![llength $matched]} { utl::error FLW 7003 "pin pattern '$pattern' matches no port" }
        lappend names {*}$matched
    }
    return $names
}

# Spreads the ports evenly over a stretch of one edge, centred in equal slots.
proc spread_pins {names edge layer from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set i 0
    foreach name $names {
        set along [expr {$from + ($i + 0.5) * $step}]
        switch $edge {
            north { set location [list $along $::plan(die_height)] }
            south { set location [list $along 0] }
            west { set location [list 0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr i
    }
}

set ram_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($micron)}]
set lane_width [expr {2 * $ram_width + $::plan(lane_channel)}]
set gap_west [expr {$core_left + $::plan(west_zone) + 2 * $lane_width}]
set centre_west [expr {$gap_west + $::plan(leg_gap)}]
set centre_east [expr {$::plan(die_width) - $::plan(margin) - 2 * $lane_width}]

# NORTH
# Leg updates leave the gap's outer metres free of pins, so the wires can turn into the channel beside it.
spread_pins [plan_ports {leg_valid leg_ready leg_data*}] north M5 [expr {$gap_west + 1.0}] [expr {$centre_west - 1.0}]

# SOUTH
spread_pins [plan_ports {fill_valid fill_ready fill_data*}] south M5 $centre_west [expr {$centre_east - 4.0}]
spread_pins [plan_ports {strat_valid strat_ready strat_data*}] south M5 [expr {$centre_east + 4.0}] [expr {$::plan(die_width) - 8.0}]

# WEST
# Write channel in the north, clocks and resets in the middle, read channel and scan in the south.
set west_pins [plan_ports {s_axi_aw* s_axi_w* s_axi_b* clk axi_clk rst_n axi_rst_n s_axi_ar* s_axi_r* scan_en scan_in* scan_out*}]
spread_pins [lreverse $west_pins] west M4 [expr {$core_bottom + 1.0}] [expr {$::plan(die_height) - $::plan(margin) - 1.0}]

# Every port has a side.
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[llength [$term getBPins]] == 0 || [$term getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 7004 "port [$term getName] has no pin: add it to an edge"
    }
}
