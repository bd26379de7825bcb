source [file join [file dirname [info script]] load.tcl]
set work $::env(ECO_WORK)

# DETAILED ROUTE
# The router keeps every sound wire and routes the nets left open by the repair stage within their new guides.
detailed_route -output_drc $work/3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# FILL AND SUPPLIES
set fill_cells {}
foreach name $::env(ECO_FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} { utl::error ECO 7 "no fill cell $name" }
    if {![dict exists $banned $name]} { lappend fill_cells $name }
}
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set faults [check_wiring]
puts "ECO WIRING $faults faults"
detailed_route -check_only -output_drc $work/3_route_check.rpt
set markers 0
if {[file exists $work/3_route_check.rpt]} {
    set handle [open $work/3_route_check.rpt]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] { if {[string match "violation type:*" $line]} { incr markers } }
    if {!$markers && [string trim $text] ne ""} { utl::error ECO 8 "unread router report $work/3_route_check.rpt" }
}
puts "ECO DRC $markers router markers"
if {$faults || $markers} { utl::error ECO 9 "the route left $faults wiring faults and $markers router markers" }
write_db $work/3_route.odb
