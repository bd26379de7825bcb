# LIBRARIES AND DATABASE
define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(STAGE_DB)

# WIRES AND CONSTRAINTS
# The tree's wire estimate as the clock-tree stage had it, and the views' constraints, which have no port driver.
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
source $::env(LEG_ROOT)/flow/route_layers.tcl
set ::clock_tree_built 1
read_sdc $::env(LEG_MATCHER_CONSTRAINTS)/leg_matcher_views.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_hold {label} {
    foreach corner {slow fast} {
        with_output_to_variable text { report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 2 }
        set worst ""
        foreach line [split $text \n] {
            if {[regexp {\s([-0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        if {$worst eq ""} { error "no hold path at $corner" }
        puts [format "INPUT HOLD %s: %s hold %s ps" $label $corner $worst]
    }
}

# INPUT HOLD WITHOUT A PORT DRIVER
# The chip's timing views carry no port driver, so an input must also meet hold with an ideal edge at its pin.
# Hold buffers go only where a path misses the margin here. Every other path already met the flow's larger hold
# margin with the driver, and the driver changes only the port paths.
report_hold "before"
set_dont_use [get_lib_cells -quiet [lmap pattern $::env(DONT_USE_CELLS) { string cat */ $pattern }]]
set_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
set before [llength [get_cells *]]
repair_timing -hold -hold_margin $::env(INPUT_HOLD_MARGIN) -hold_missed_only -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "INPUT HOLD buffers added: [expr {[llength [get_cells *]] - $before}]"
report_hold "after"
write_db $::env(STAGE_DB)
