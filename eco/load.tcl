# LIBRARIES AND DATABASE
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(ECO_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# CONSTRAINTS AND WIRES
# The flow's mode SDC leaves scan_en free, so that repair sees the shift paths next to the functional ones.
set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints
set ::clock_tree_built 1
read_sdc $::env(LEG_ROOT)/constraints/leg_matcher_flow.sdc
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/layer_rc.tcl
source $::env(LEG_ROOT)/flow/route_layers.tcl
define_process_corner -ext_model_index 0 X

# BANNED CELLS
set banned {}
set handle [open $::env(KIT_DIR)/banned_cells.txt]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { dict set banned $line 1 }
}
close $handle
if {![dict size $banned]} { utl::error ECO 1 "no banned cell in $::env(KIT_DIR)/banned_cells.txt" }

proc banned_instances {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::banned [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# TIMING SUMMARY
proc worst_slack {side corner} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1 }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s([-0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { utl::error ECO 2 "no $side path at $corner" }
    return $worst
}

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "ECO SLACK %s: %s setup %s ps, hold %s ps" $label $corner [worst_slack max $corner] [worst_slack min $corner]]
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set violators 0
    foreach line [split $text \n] {
        if {[regexp {\(VIOLATED\)} $line]} { incr violators }
    }
    puts "ECO LIMITS $label: $violators slew, capacitance or fanout violators"
}

# Extraction with the kit's raised capacitance, read back for both corners.
proc extract_raised {spef args} {
    extract_parasitics -ext_model_file $::env(ECO_RULES) {*}$args
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}
