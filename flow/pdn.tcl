# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: met1 rails, met4 straps, met5 straps on the chip grid's pitch
# The met5 straps are the block's supply pins and carry no signal.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) \
    -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 4}]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) \
    -pitch $::env(PDN_MET5_PITCH) -offset [expr {$::env(PDN_MET5_PITCH) / 4}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their rings are sealed on met1 to met4, so the met5 straps drop onto the ring's met4 sides
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
