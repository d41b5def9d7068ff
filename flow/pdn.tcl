read_db $::env(FLOW_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard cell rails and the M5 and M6 straps, which also run over the SRAMs
define_pdn_grid -name core -voltage_domains Core -pins $::env(GRID_TOP_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 mesh under the bumps
# M6 and M8 both run horizontally and pdngen builds no M6 to M9 stack through the M8 straps,
# so sparse M7 straps join them; they take a tenth of the M7 tracks
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, and pdngen packs them at 34 nm by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# without the wider pitch the M8 to M9 arrays break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM power pins are M4 rails, reached from the M5 straps above them
define_pdn_grid -name sram -macro -cells [list $::env(SRF_MACRO) $::env(SCRATCHPAD_MACRO)] \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -voltage_domains Core
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# signals stay below the mesh
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# M8 and M9 have no resistance in the platform's RC table, and the values are kept in the database for the grid
# checks after placement and at finishing. The grid is not checked here, because that check took over half a minute
# and saw the same straps with only the macros and tap cells placed.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

write_db $::env(FLOW_DIR)/pdn.odb
