# Netlist of a stage database for the equivalence check

read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]

# The scan outputs go, as in the reference. The database itself is not written back.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    puts stderr "eqcheck_netlist.tcl: no scan_out ports in $::env(EQ_DATABASE)"
    exit 1
}

if {$::env(EQ_EDIT) ne ""} { source $::env(EQ_EDIT) }

write_verilog $::env(EQ_NETLIST)
