# DESIGN
set mode $::env(VIEW_MODE)
set folder $::env(VIEW_DIR)
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "leg_matcher"}]
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(STAGE_DB)
read_spef $folder/${name}_slow.spef

# CONSTRAINTS
# On the routed tree each port budget counts from the clock pin of the register nearest the mean clock arrival,
# which the abstract views do not have.
set ::clock_tree_built 1
if {![info exists ::env(LEG_MATCHER_CONSTRAINTS)]} { set ::env(LEG_MATCHER_CONSTRAINTS) $::env(LEG_ROOT)/constraints }
read_sdc $::env(LEG_MATCHER_CONSTRAINTS)/leg_matcher_$mode.sdc
file mkdir $folder/arrival
write_sdc $folder/arrival/${name}_$mode.sdc

# PORT BUDGETS AS NUMBERS
# Each budget is written from the clock pin instead: the mean arrival of its clock is added to an input delay and
# taken from an output delay, at the slow corner for a -max delay and at the fast corner for a -min one, as the
# view sessions measured it. Any line that still names a pin stops the step.
foreach {corner bound} {slow max fast min} {
    set file [open $folder/arrival/$corner.txt]
    foreach {clock time} [read $file] { set mean($bound,$clock) $time }
    close $file
}
set file [open $folder/arrival/${name}_$mode.sdc]
set lines [split [read $file] \n]
close $file
set out [open $folder/${name}_$mode.sdc w]
set resolved 0
foreach line $lines {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{\S+\}\] (.*)$} \
            $line -> direction delay clock before after]} {
        # A delay for both bounds is written as one line for each.
        set bounds [lsearch -all -inline -regexp $before {^-(max|min)$}]
        if {[llength $bounds] > 1} { error "both -max and -min in: $line" }
        if {![llength $bounds]} { set bounds {-max -min} }
        set written {}
        foreach flag $bounds {
            set bound [string range $flag 1 end]
            if {![info exists mean($bound,$clock)]} { error "no mean arrival of $clock for a -$bound delay" }
            set sign [expr {$direction eq "input" ? 1 : -1}]
            set flags [expr {$flag in $before ? $before : "$before $flag"}]
            lappend written [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s %s" $direction \
                [expr {$delay + $sign * $mean($bound,$clock)}] $clock $flags $after]
            incr resolved
        }
        set line [join $written \n]
    }
    if {[string match "*get_pins*" $line] || [string match "*-reference_pin*" $line]} { error "pin left in: $line" }
    puts $out $line
}
close $out
puts "SDC $mode: $resolved port budgets written as numbers"
