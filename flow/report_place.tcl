# Timing at the slow corner with the placement's wire estimate, congestion by a trial global route.
foreach library $::env(CHECK_LIBS) { read_liberty $library }
read_db $::env(STAGE_DB)
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(LEG_ROOT)/flow/layer_rc.tcl"}]
if {![info exists ::env(LEG_MATCHER_CONSTRAINTS)]} { set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints }
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set scan_en [[ord::get_db_block] findNet scan_en]
puts "scan_en drives [llength [$scan_en getITerms]] pins directly"

set_global_routing_layer_adjustment M2-M7 0.5
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
