read_db $::env(EQUIV_DB)

# The reference has no scan outputs, so they go from the copy too, with the taps, which have no function.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} { odb::dbBTerm_destroy $term }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)
