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

# The worst slack of one side at one corner, from the end format's last column.
proc worst_slack {side corner} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1 }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s([-0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { utl::error FLW 7050 "no $side path at $corner" }
    return $worst
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
foreach corner {slow fast} {
    puts [format "SLACK %s %s setup %s ps, hold %s ps" $mode $corner [worst_slack max $corner] [worst_slack min $corner]]
}
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
