# Record of release 1.2's outline, which release 1.6 takes as it is
#   openroad -no_splash -exit flow/base_lp/outline_write.tcl, with OUTLINE_DEF (1.2's routed DEF), SETUP_DIR,
#   PDK_ROOT and OUTLINE_FILE (the settings file written)

source [file join [file dirname [file normalize [info script]]] .. .. checks outline.tcl]
source [file join [file dirname [file normalize [info script]]] .. settings floorplan.tcl]

set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach macro $::floorplan(sram_masters) { read_lef [file join $env(SETUP_DIR) $macro.lef] }
read_def $env(OUTLINE_DEF)
set record [outline_record [ord::get_db_block]]
if {[dict get $record grid] eq ""} {
    puts stderr "outline_write.tcl: $env(OUTLINE_DEF) has no power grid"
    exit 1
}

set channel [open $env(OUTLINE_FILE) w]
puts $channel "# Release 1.2's outline in database units (1000 a micron), written by flow/base_lp/outline_write.tcl"
puts $channel "# from its routed DEF (make base-lp-outline); not edited by hand"
foreach key {die core rows grid} {
    puts $channel "set ::outline($key) {[dict get $record $key]}"
}
foreach key {macros pins} {
    puts $channel "set ::outline($key) {"
    foreach entry [dict get $record $key] { puts $channel "    {$entry}" }
    puts $channel "}"
}
close $channel
puts "outline: [llength [dict get $record macros]] macros, [llength [dict get $record pins]] pin shapes, grid [dict get $record grid]"
