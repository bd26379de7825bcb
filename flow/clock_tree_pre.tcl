# CLOCK WIRE ESTIMATE
# The tree runs on M5 and above, far less resistive than the platform's figure for clock wires.
set_wire_rc -clock -layer M5
# The estimate prices clock trunks by the clock layers of the routing settings, which the floorplan set to M4 to
# M7. A build whose trunks are routed elsewhere names those layers in CLOCK_TRUNK_LAYERS, so that the tree and
# the axi_clk balance below are built on their resistance.
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
}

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
