# DESIGN
set mode $::env(VIEW_MODE)
set folder $::env(VIEW_DIR)
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "leg_matcher"}]
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(STAGE_DB)
read_spef $folder/${name}_slow.spef

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the port registers, so they are resolved here on the
# routed tree and written out as plain numbers.
set ::clock_tree_built 1
if {![info exists ::env(LEG_MATCHER_CONSTRAINTS)]} { set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints }
read_sdc $::env(LEG_MATCHER_CONSTRAINTS)/leg_matcher_$mode.sdc
write_sdc $folder/${name}_$mode.sdc
