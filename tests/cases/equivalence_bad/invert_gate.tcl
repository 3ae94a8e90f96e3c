# Bad case for the equivalence check: the chip select of line-buffer SRAM 0 (port 0) is inverted.

set block [ord::get_db_block]
set macro [$block findInst u_line_buffer.u_ram0.u_macro]
if {$macro eq "NULL"} { error "no instance u_line_buffer.u_ram0.u_macro" }
set pin [$macro findITerm csb0]
set net [$pin getNet]

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] bad_case_inverter]
set inverted [odb::dbNet_create $block bad_case_inverted]
$pin disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$pin connect $inverted
puts "bad case: inverted [$net getName] at u_line_buffer.u_ram0.u_macro/csb0"
