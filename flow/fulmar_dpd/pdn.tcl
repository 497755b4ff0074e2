# ----------------------------------------------------------------------------
# pdn.tcl    Power grid of the spine, lanes and SRAMs
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl

read_db $build_dir/2_3_pins.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine grid
# ----------------------------------------------------------------------------

# M7 straps are the block pins. They run north to south over the lanes,
# which have their own grid up to M6 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# A denser cut array breaks the V6 spacing rule of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

define_pdn_grid -name lanes -macro -cells dpd_lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across the macro. The spine's 5.4 um
# M5 pitch crossed an 8.4 um register file once or twice, and its supply
# pins dropped 2.1% in the development sign-off. The SRAMs get their own
# M5 straps at a fifth of that pitch, joined to the spine's M6.
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_pg_pins
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_supplies
write_db $build_dir/2_4_grid.odb
