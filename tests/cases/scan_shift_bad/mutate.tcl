# Bad case for the scan shift: an inverter on the link into the 600th flop of chain 5. The chain keeps
# its length, so the trace passes, and every bit that passes the inverter comes out turned over.

set block [ord::get_db_block]
set flops {}
set channel [open $env(CHECK_RECORD) r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain flop
    if {$chain == 5} { lappend flops $flop }
}
close $channel

set flop [$block findInst [lindex $flops 599]]
if {$flop eq "NULL"} { error "no flop [lindex $flops 599]" }
set scan_input [$flop findITerm SCD]
set link [$scan_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] scan_bad_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
set turned [odb::dbNet_create $block scan_bad_inverter_out]
$scan_input disconnect
$scan_input connect $turned
[$inverter findITerm A] connect $link
[$inverter findITerm Y] connect $turned
puts "note: inverter in front of [$flop getName]/SCD"
