# Picture of the routed block, drawn by openroad from the final DEF
#   openroad -exit flow/routed_picture.tcl, with PICTURE_DEF, PICTURE_FILE and SETUP_DIR set

set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [glob [file join $env(SETUP_DIR) *.lef]] { read_lef $lef }
read_def $env(PICTURE_DEF)

# The grid's block pins, one for each met5 strap, would draw a band of markers across the die.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

# Signal wires on met1 to met4 over the macros and cells; the supply nets are left out, since the met4
# and met5 straps would cover everything at this size.
set options {}
foreach control {Nets/Power Nets/Ground Layers/li1} {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $env(PICTURE_FILE)
