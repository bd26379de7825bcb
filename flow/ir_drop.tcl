# DESIGN AT THE TYPICAL CORNER
foreach library $::env(IR_LIBS) { read_liberty $library }
read_db $::env(STAGE_DB)
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(LEG_ROOT)/flow/layer_rc.tcl"}]
if {![info exists ::env(LEG_MATCHER_CONSTRAINTS)]} { set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints }
read_sdc $::env(LEG_MATCHER_CONSTRAINTS)/leg_matcher_func.sdc
estimate_parasitics -placement
file mkdir $::env(IR_DIR)

# POWER
# Cells at the default vectorless activity; each SRAM at 3 mW, its Liberty power at full access plus the
# allowance of the specification.
report_power
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
    incr macros
}
puts "IR macros at 3 mW: $macros"

# BUMP FEED
# One point on the M9 strap of each rail under each bump: rows at y = 19 and 69 um, VDD straps from x = 37.08 um
# and VSS straps from x = 12.08 um, every 50 um.
set supply 0.70
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
foreach net {VDD VSS} first {37.08 12.08} volts [list $supply 0.0] {
    set file $::env(IR_DIR)/$net.vsrc
    set out [open $file w]
    set points 0
    for {set x $first} {$x < $die_width} {set x [expr {$x + 50.0}]} {
        foreach y {19.0 69.0} {
            puts $out [format "%.3f, %.3f, 1.6, %.3f" $x $y $volts]
            incr points
        }
    }
    close $out
    set_pdnsim_net_voltage -net $net -voltage $volts
    with_output_to_variable report {
        analyze_power_grid -net $net -vsrc $file -voltage_file $::env(IR_DIR)/$net.voltage.csv \
            -error_file $::env(IR_DIR)/$net.errors
    }
    puts $report
    if {![regexp -nocase {worst\s*case\s+IR\s+drop\s*:\s*([0-9.eE+-]+)\s*(\S+)} $report -> drop unit]} {
        utl::error FLW 7040 "no worst-case drop in the report of $net"
    }
    set millivolts [expr {$unit eq "mV" ? $drop : $drop * 1000.0}]
    puts [format "IR %s worst drop %.2f mV, %.2f %% of %.2f V, from %d M9 points" \
        $net $millivolts [expr {100.0 * $millivolts / 1000.0 / $supply}] $supply $points]
}
