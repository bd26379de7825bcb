# Reads the placed database and one SDC; prints CI CHECKS PASS or a line for each fault.
foreach library $::env(CHECK_LIBS) { read_liberty $library }
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set faults {}

# CONSTRAINTS
# A pattern that matches nothing is only a warning to the timer, so the reading is captured and searched.
set ::env(LEG_MATCHER_CONSTRAINTS) [file dirname $::env(CHECK_SDC)]
with_output_to_variable reading { read_sdc $::env(CHECK_SDC) }
puts $reading
foreach line [split $reading \n] {
    if {[regexp -nocase {not found|matches no|no match} $line]} { lappend faults "constraint matches nothing: $line" }
}
estimate_parasitics -placement
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
puts $setup
if {[regexp {(\d+) unconstrained endpoint} $setup -> count]} { lappend faults "$count unconstrained endpoints" }
if {[regexp {(\d+) register/latch pins? with no clock} $setup -> count]} { lappend faults "$count unclocked register pins" }
if {[regexp {(\d+) combinational loop} $setup -> count]} { lappend faults "$count combinational loops" }

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "macro $name has orientation [$inst getOrient]" }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} { lappend faults "no macro found" }

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} { lappend faults "grid of $net: $message" }
}

foreach fault [lrange $faults 0 50] { puts "CI CHECK FAIL: $fault" }
if {[llength $faults]} {
    puts "CI CHECKS FAIL ([llength $faults] faults) for [file tail $::env(CHECK_SDC)]"
} else {
    puts "CI CHECKS PASS for [file tail $::env(CHECK_SDC)]"
}
