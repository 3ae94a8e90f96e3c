# Power grid: met1 rails, met4 and met5 straps, SRAM rings joined from met5

source [file join [file dirname [info script]] common.tcl]

load_stage scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::power(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $::power(met4_width) -pitch $::power(met4_pitch) -offset $::power(met4_offset)
add_pdn_stripe -grid core -layer met5 -width $::power(met5_width) -pitch $::power(met5_pitch) -offset $::power(met5_offset)
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# Each SRAM has its vccd1 and vssd1 ring on met3 and met4; the core's met5 straps cross the macro and
# drop vias onto the ring's met4 sides.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_grid power
save_stage power
