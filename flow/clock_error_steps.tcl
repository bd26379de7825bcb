# ESTIMATE
# The estimate alone: each step below replaces the parasitics of the path nets only.
source $::env(LEG_ROOT)/flow/clock_estimate_error.tcl

# STEP TIMING
proc step_line {step} {
    global sinks depth
    lassign [dict get $::measured $step] result
    set count [llength $sinks]
    set total 0.0
    foreach sink $sinks { set total [expr {$total + [lindex [dict get $result $sink] 0]}] }
    set line [format "STEP %s sinks %d mean %.3f" $step $count [expr {$total / $count}]]
    for {set k 0} {$k < $depth} {incr k} {
        set cell 0.0
        set wire 0.0
        foreach sink $sinks {
            set row [lindex [dict get $result $sink] 1 $k]
            if {$row eq ""} continue
            set cell [expr {$cell + [lindex $row 0]}]
            set wire [expr {$wire + [lindex $row 1]}]
        }
        append line [format " L%d %.3f %.3f" $k [expr {$cell / $count}] [expr {$wire / $count}]]
    }
    puts $line
}

set list_file $::env(VARIANT_DIR)/steps.txt
if {![file exists $list_file]} { utl::error FLW 7067 "no step list $list_file" }
set handle [open $list_file]
set steps [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $steps]} { utl::error FLW 7068 "empty step list $list_file" }
foreach step $steps {
    set spef $::env(VARIANT_DIR)/$step.spef
    if {![file exists $spef]} { utl::error FLW 7069 "no parasitics for step $step: $spef" }
    read_spef $spef
    measure $step
    step_line $step
}
