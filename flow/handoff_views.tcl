# DESIGN
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "leg_matcher"}]
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(STAGE_DB)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $folder/${name}_$corner.spef

# CONSTRAINTS
# The wires are read first, as in sign-off, because the port budgets take the register nearest the mean clock
# arrival when the constraints are read; on unextracted wires another register was taken, 3 ps off at SS.
read_spef $folder/${name}_$corner.spef
if {![info exists ::env(LEG_MATCHER_CONSTRAINTS)]} { set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints }
set ::clock_tree_built 1
read_sdc $::env(LEG_MATCHER_CONSTRAINTS)/leg_matcher_views.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
# The integration notes promise hold at every input with a minimum input delay of 0 and no port driver, which is
# what these constraints time, so a view with a hold miss is not written.
set hold_slack [worst_slack -min]
if {$hold_slack < 0} {
    puts [format "VIEW HOLD FAIL: %.2f ps at %s without a port driver" $hold_slack $corner]
    exit 1
}

# MEAN CLOCK ARRIVAL
# The constraints step writes the port budgets as numbers from this corner's mean arrival of each clock.
file mkdir $folder/arrival
set arrival [open $folder/arrival/$corner.txt w]
foreach clock [all_clocks] {
    puts $arrival [format "%s %.4f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $arrival

# TIMING VIEW
# The model carries the tree's insertion delay; the source latency belongs to the chip.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$name.lef
}
