# Liberty view of the routed block at one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Views of this corner only
# A view written with other corners loaded can mix them: its arcs may take another corner's clock
# latency, and a fast view written from the closing session's scenes came out at 1.80 V.
read_lef $::kit_cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef [file join $::setup_dir cells sky130_fd_sc_hd.lef]
foreach macro $::floorplan(sram_masters) { read_lef [file join $::setup_dir $macro.lef] }
read_liberty [file join $::kit_cells lib sky130_fd_sc_hd__$corner.lib]
foreach macro $::floorplan(sram_masters) { read_liberty [file join $::setup_dir $macro.lib] }
read_db [stage_file final odb]

set ::clock_tree_built 1
read_constraints
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${::top}_$corner [file join $out ${::top}_$corner.lib]
