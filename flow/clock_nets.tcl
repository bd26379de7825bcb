# The rising-edge arrival of a clock at a register clock pin at one corner, midway between early and late;
# empty where the clock does not reach the pin.
proc clock_latency {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# The clock port behind a net, through buffers and inverters; empty where a clock gate or other logic drives it.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1 || [[$driver getMaster] getName] ni [clock_buffer_masters]} { return "" }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc clock_buffer_masters {} {
    if {![info exists ::clock_buffer_names]} {
        set ::clock_buffer_names {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {^(BUF|INV|HB)x} [$master getName]]} { lappend ::clock_buffer_names [$master getName] }
            }
        }
    }
    return $::clock_buffer_names
}

# Flat list of net, port and driver for each net that feeds register clock pins straight from a buffer of the tree.
proc clock_leaf_nets {} {
    set seen {}
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        set port [clock_port $net]
        if {$port eq ""} continue
        lappend found $net $port $driver
    }
    return $found
}
