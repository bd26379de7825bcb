# Setup endpoints at the slow corner counted by unit, below 0 and below a bound, with the worst paths.
foreach library $::env(CHECK_LIBS) { read_liberty $library }
read_db $::env(STAGE_DB)
source $::env(LAYER_PARASITICS_FILE)
if {![info exists ::env(LEG_MATCHER_CONSTRAINTS)]} { set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints }
if {$::env(CLOCK_BUILT)} { set ::clock_tree_built 1 }
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement
if {$::env(CLOCK_BUILT)} { set_propagated_clock [all_clocks] }

# UNIT OF AN ENDPOINT
# A lane's logic is named by its lane and module, the rest by its module under the core.
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[lindex $parts 0] ne "u_core"} { return "ports" }
    if {[regexp {^g_lane\[(\d+)\]$} [lindex $parts 1] -> lane]} {
        set module [lindex $parts 3]
        if {![string match u_* $module]} { set module "lane" }
        return "lane$lane.$module"
    }
    set module [lindex $parts 1]
    if {![string match u_* $module]} { return "core" }
    return $module
}

# COUNTS
set bound $::env(SLACK_BOUND)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
array set below {}
array set far {}
array set worst {}
foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    set pin [$path pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { set unit "ports" } else { set unit [unit_of $name] }
    incr below($unit)
    if {![info exists far($unit)]} { set far($unit) 0 }
    if {$slack < $bound} { incr far($unit) }
    if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} { set worst($unit) [list $slack $name] }
}
set total 0
set total_far 0
foreach unit [lsort [array names below]] {
    puts [format "ENDPOINTS %-28s %6d below 0, %6d below %.0f ps, worst %8.1f ps at %s" $unit $below($unit) $far($unit) \
        $bound {*}$worst($unit)]
    incr total $below($unit)
    incr total_far $far($unit)
}
puts [format "ENDPOINTS total %d below 0, %d below %.0f ps" $total $total_far $bound]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
