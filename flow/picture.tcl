# Picture of a stage's DEF, drawn by openroad
#   openroad -exit flow/picture.tcl, with PICTURE_DEF, PICTURE_FILE and SETUP_DIR set

set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [glob [file join $env(SETUP_DIR) *.lef]] { read_lef $lef }
read_def $env(PICTURE_DEF)

# The grid's block pins, one for each met5 strap, would draw their markers as a band across the die;
# this session only draws, so they are removed here.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

# Cells and macros; the grid and the rails are left out, which would hide the cells at this size.
set hidden {Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 1600 {*}$options $env(PICTURE_FILE)
