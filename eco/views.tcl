source [file join [file dirname [info script]] load.tcl]
set work $::env(ECO_WORK)
set out $::env(ECO_OUT)

# DATABASE, DEF, NETLIST AND CONSTRAINTS
# The DEF is written before extraction and without routing obstructions, as the flow writes its final DEF.
write_db $out.odb
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $out.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out.v
write_sdc $out.sdc

# FINAL TIMING
extract_raised $out.spef
report_slack "after repair and route"
set left [banned_instances]
foreach inst $left { puts "BANNED [$inst getName] [[$inst getMaster] getName]" }
puts "ECO BANNED final: [llength $left]"
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
