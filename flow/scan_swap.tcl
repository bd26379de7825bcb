# SCAN FLOP SWAP
# Each plain flop becomes its scan twin of the same drive (DFFHQNxN to SDFHxN), keeping its name and its D, CLK
# and QN nets. The twin has extra pins, so it is a new instance in place of the old one. Until the chains are
# stitched, SI reads the flop's own output and SE the scan enable port.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R)$} $master -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { utl::error FLW 7010 "no scan twin for $master" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
    [$scan findITerm SE] connect $scan_en
    set hold [dict get $nets QN]
    [$scan findITerm SI] connect [expr {$hold eq "NULL" ? $scan_en : $hold}]
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        utl::warn FLW 7011 "[$inst getName] ($master) has no scan twin and stays off the chains"
        incr left
    }
}
utl::info FLW 7012 "$swapped flops swapped to scan flops, $left left without"
