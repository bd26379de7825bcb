source [file join [file dirname [info script]] load.tcl]
set work $::env(ECO_WORK)

# TIMING BEFORE THE KIT UPDATE
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_FROZEN_SPEF) }
report_slack "frozen parasitics"

# TIMING WITH THE RAISED CAPACITANCE
# Wiring faults only warn here, since the route stage and sign-off judge the wiring.
extract_raised $work/1_raised.spef -allow_connection_faults
report_slack "raised capacitance"

# BANNED INSTANCES
set before [banned_instances]
foreach inst $before { puts "BANNED [$inst getName] [[$inst getMaster] getName]" }
puts "ECO BANNED before swap: [llength $before]"

# The allowed cell of the same function, preferring the same width, then the same Vt (LVT for a banned SLVT
# register), then the nearest width.
proc replacement {master} {
    set name [$master getName]
    set library_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$library_cell eq ""} { utl::error ECO 3 "banned master $name has no Liberty cell" }
    regexp {_([A-Z]+)$} $name -> vt
    if {$vt eq "SL" && [get_property $library_cell is_sequential]} { set vt L }
    set candidates {}
    foreach candidate [get_lib_cells */*] {
        set candidate_name [get_name $candidate]
        if {[dict exists $::banned $candidate_name]} continue
        set candidate_master [[ord::get_db] findMaster $candidate_name]
        if {$candidate_master eq "NULL" || $candidate_master eq ""} continue
        if {![sta::equiv_cells $library_cell $candidate]} continue
        set width_change [expr {abs([$candidate_master getWidth] - [$master getWidth])}]
        lappend candidates [list [expr {$width_change != 0}] [expr {![string match "*_$vt" $candidate_name]}] \
            $width_change $candidate_master]
    }
    if {![llength $candidates]} { utl::error ECO 4 "no allowed cell of the function of $name" }
    foreach index {2 1 0} { set candidates [lsort -integer -index $index $candidates] }
    return [lindex $candidates 0 3]
}

set swapped_nets {}
set resized {}
set choice {}
foreach inst $before {
    set master [$inst getMaster]
    if {![dict exists $choice [$master getName]]} { dict set choice [$master getName] [replacement $master] }
    set new [dict get $choice [$master getName]]
    puts "SWAP [$inst getName] [$master getName] -> [$new getName]"
    if {[$new getWidth] != [$master getWidth]} { dict set resized [$inst getName] 1 }
    $inst swapMaster $new
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} { dict set swapped_nets [$net getName] 1 }
    }
}

# PLACEMENT OF RESIZED CELLS
# Only the swapped cells of another width may move; every other cell is locked for the legalizer.
if {[dict size $resized]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
puts "ECO SWAP swapped [llength $before], of another width [dict size $resized], nets touched [dict size $swapped_nets]"

set after [banned_instances]
puts "ECO BANNED after swap: [llength $after]"
if {[llength $after]} { utl::error ECO 5 "[llength $after] banned instances are left" }

# NETS TO ROUTE AGAIN
set handle [open $work/1_swap_nets.txt w]
foreach net [dict keys $swapped_nets] { puts $handle $net }
close $handle
write_db $work/1_swap.odb
