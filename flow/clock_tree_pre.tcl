# CLOCK WIRE ESTIMATE
# The tree runs on M5 and above, far less resistive than the platform's figure for clock wires.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. Their clock pins
# come off the clock net here and join the register tree once it stands.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { utl::error FLW 7030 "macro [$inst getName] has no clock net" }
    set ports [lmap term [[$pin getNet] getBTerms] { $term getName }]
    if {[llength $ports] != 1} { utl::error FLW 7031 "clock of macro [$inst getName] comes from no port" }
    lappend ::macro_clock_pins [list [$inst getName] [lindex $ports 0]]
    $pin disconnect
}
utl::info FLW 7032 "[llength $::macro_clock_pins] macro clock pins off the clock net"
