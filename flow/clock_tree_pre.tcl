# CLOCK WIRE ESTIMATE
# The tree runs on M5 and above, far less resistive than the platform's figure for clock wires.
set_wire_rc -clock -layer M5
# The estimate prices clock trunks by the clock layers of the routing settings, which the floorplan set to M4 to
# M7. A build whose trunks are routed elsewhere names those layers in CLOCK_TRUNK_LAYERS, so that the tree and
# the axi_clk balance below are built on their resistance.
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
}

# CLOCK WIRE CAPACITANCE
# Clock trunks have fewer close neighbours than signal wires, so extraction gives them less capacitance per um
# than the layer's figure. A build that sets CLOCK_WIRE_CAPACITANCE_SCALE prices its trunk layers so for the tree
# step alone; the post-tree script gives the layers their figures back before repair.
if {[info exists ::env(CLOCK_WIRE_CAPACITANCE_SCALE)]} {
    set tech [ord::get_db_tech]
    lassign [split $::env(CLOCK_TRUNK_LAYERS) -] low high
    set first [[$tech findLayer $low] getRoutingLevel]
    set last [[$tech findLayer $high] getRoutingLevel]
    set priced 0
    set file [open $::env(LAYER_PARASITICS_FILE)]
    foreach line [split [read $file] \n] {
        if {![regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} continue
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < $first || $level > $last} continue
        set clock_capacitance [expr {$capacitance * $::env(CLOCK_WIRE_CAPACITANCE_SCALE)}]
        set_layer_rc -layer $layer -resistance $resistance -capacitance $clock_capacitance
        utl::info FLW 7038 [format "clock trunks on %s priced at %.4f fF/um, the layer's figure %.4f" $layer $clock_capacitance $capacitance]
        incr priced
    }
    close $file
    if {$priced != $last - $first + 1} { utl::error FLW 7039 "$priced of the trunk layers $::env(CLOCK_TRUNK_LAYERS) have a figure" }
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
