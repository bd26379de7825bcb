# DESIGN, CORNERS AND PARASITICS
define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(STAGE_DB)
if {![info exists ::env(LEG_MATCHER_CONSTRAINTS)]} { set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints }
set ::clock_tree_built 1
foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_SPEF) }
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Loads set by the SDC count only once the parasitics are read again.
foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_SPEF) }

# MACRO PINS
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
if {![llength $macros]} { utl::error FLW 7060 "no macro in $::env(STAGE_DB)" }
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set clock_pins [lmap pin $macro_inputs { expr {[get_property $pin lib_pin_name] eq "clk" ? $pin : [continue]} }]
set data_pins [lmap pin $macro_inputs { expr {[get_property $pin lib_pin_name] eq "clk" ? [continue] : $pin} }]
puts [format "MACRO %d macros, %d clock pins, %d data, address and enable pins" \
    [llength $macros] [llength $clock_pins] [llength $data_pins]]

# The worst path that a macro launches (from its clock pin) or captures (at its other inputs), with one summary
# line and the whole path.
proc worst_macro_path {derates side corner direction} {
    set pins [expr {$direction eq "launch" ? $::clock_pins : $::data_pins}]
    set option [expr {$direction eq "launch" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $side -scenes $corner $option $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { utl::error FLW 7061 "no $side path $direction at a macro at $corner" }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set failing [llength [find_timing_paths -path_delay $side -scenes $corner $option $pins \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "MACRO %s %s %s %-7s slack %7.1f ps, %d endpoints below 0, from %s to %s" $derates $check $corner \
        $direction [get_property $path slack] $failing $start $end]
    return [list $side $corner $option $pins]
}

proc macro_paths {derates} {
    set reports {}
    foreach {side corner} {max slow min fast} {
        foreach direction {launch capture} {
            lappend reports [worst_macro_path $derates $side $corner $direction]
        }
    }
    foreach report $reports {
        lassign $report side corner option pins
        puts "MACRO PATH $derates $side $corner $option macro pins"
        report_checks -path_delay $side -scenes $corner $option $pins -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1
    }
}

# OWN AND DERIVED DERATES
macro_paths own
if {[info exists ::env(DERATE_SDC)] && $::env(DERATE_SDC) ne ""} {
    read_sdc $::env(DERATE_SDC)
    macro_paths derived
}
