# Words: output folder, constraints file, then the RTL files in order. SYNTH_TOP names another top module.
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "leg_matcher"}]
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]

# LIBRARIES
# tools.mk lists them: logic in LVT and SLVT, flops, latches and clock gates in LVT alone, macros last, since
# the first file sets the units.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# CELLS
# Fractional drives are left out for the routing and for the later kit update. Every flip-flop must have a scan
# twin, so the Q-output, falling-edge and set/reset flops go. Scan flops and clock gates come only from the layout
# flow and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

# RTL
read_rtl -top $top $sources

# SETTINGS
set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
report_results > $out/results.rpt
