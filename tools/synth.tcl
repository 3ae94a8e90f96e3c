# Synthesis with gatesyn at ss_100C_1v60
#   gatesyn tools/synth.tcl
# Reads DESIGN_TOP, RTL_FILES, SDC_FILE, SETUP_DIR and SYNTH_DIR from the environment (tools/tools.mk).

foreach name {DESIGN_TOP RTL_FILES SDC_FILE SETUP_DIR SYNTH_DIR PDK_ROOT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "synth.tcl: $name is not set"
        exit 1
    }
}
set top $env(DESIGN_TOP)
set setup $env(SETUP_DIR)
set out $env(SYNTH_DIR)
set cells_ref $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
file mkdir $out

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Libraries
# The first Liberty sets the units; the macros' views come last.
read_liberty $cells_ref/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $setup/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_liberty $setup/sky130_sram_2kbyte_1rw1r_32x512_8.lib
source $setup/cells.tcl
set_dont_use $::cells(dont_use_synthesis)

# Layout estimate
# Without the LEF the estimate falls back to the Liberty's wire-load model, which doubles the area.
read_lef $cells_ref/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells_ref/lef/sky130_fd_sc_hd.lef
read_lef $setup/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $setup/sky130_sram_2kbyte_1rw1r_32x512_8.lef
source $setup/layer_rc.tcl
if {[file exists $env(RC_FITTED)]} { source $env(RC_FITTED) }
set_wire_rc -signal -layers {met2 met3}

# Registers
# Keep every register of the RTL under its own name and polarity, so that the sign-off register check
# and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Bits of unpacked arrays take the names that Yosys with slang gives them (-arrays bits), so that the
# sign-off reader pairs the registers of multi-dimensional arrays such as the weight store's by name.
read_rtl -top $top -arrays bits {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Clock gates
# The wrappers instantiate sdlclkp; dont_touch keeps one whose enable is constant too.
set gates [get_cells -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp_*}]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] instantiated clock gates kept"

synthesize -effort medium -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
