source [expr {[info exists ::env(PLAN_TCL)] ? $::env(PLAN_TCL) : [file join [file dirname [info script]] plan.tcl]}]

# Finds the one macro whose master is NAME or whose instance name matches it.
proc plan_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[$master getName] eq $pattern || [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 7001 "macro pattern '$pattern' matches [llength $found] macros, not one"
    }
    return [lindex $found 0]
}

# MACRO ROW
# Each entry: pattern, orientation, channel to its east. MY puts the pins on the east edge, R0 on the west.
set west_lanes [expr {$::plan(lanes) / 2}]
set row {}
set row_after {}
for {set lane 0} {$lane < $west_lanes} {incr lane} {
    lappend row [format $::plan(lane_bid) $lane] MY $::plan(lane_channel)
    lappend row [format $::plan(lane_ask) $lane] R0 0
}
set row_centre [list \
    $::plan(series_map) MY $::plan(map_channel) \
    $::plan(descriptor) R0 0 \
    $::plan(limit) MY $::plan(limit_channel) \
    $::plan(order_id) R0 0]
for {set lane $west_lanes} {$lane < $::plan(lanes)} {incr lane} {
    lappend row_after [format $::plan(lane_bid) $lane] MY $::plan(lane_channel)
    lappend row_after [format $::plan(lane_ask) $lane] R0 0
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# The highest y at or below y at which the macro's signal pins, all on M4, lie on M4 tracks; a pin between
# tracks has no access point for the router.
proc on_pin_tracks {master y} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set origin [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set base [expr {round($y * $micron)}]
                set off [expr {($base + $centre - $origin) % $pitch}]
                return [expr {($base - $off) / double($micron)}]
            }
        }
    }
    utl::error FLW 7006 "macro [$master getName] has no signal pin on M4"
}

# Places the macros of a list from x eastwards, each flush with the north core edge; returns the next free x.
proc place_row {entries x core_top} {
    foreach {pattern orient channel} $entries {
        set inst [plan_macro $pattern]
        set master [$inst getMaster]
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        set width [expr {[$master getWidth] / double($micron)}]
        set height [expr {[$master getHeight] / double($micron)}]
        set y [on_pin_tracks $master [expr {$core_top - $height}]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $channel}]
    }
    return $x
}

set lane_width [expr {2 * [[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($micron) + $::plan(lane_channel)}]
set x [expr {$core_left + $::plan(west_zone) + (2 - $west_lanes) * $lane_width}]
set x [place_row $row $x $core_top]
set ::plan(leg_gap_west) $x
set x [expr {$x + $::plan(leg_gap)}]
set x [place_row $row_centre $x $core_top]
set x [place_row $row_after $x $core_top]

set core_right [expr {[$core xMax] / double($micron)}]
set east_end [expr {$core_right - (4 - $::plan(lanes) - (2 - $west_lanes)) * $lane_width}]
if {abs($x - $east_end) > 0.06} {
    utl::error FLW 7002 "macro row ends at $x um, not at $east_end um"
}

