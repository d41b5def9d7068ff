read_db $::env(ECO_DIR)/eco.odb

# the flow's layer range back in place of the ECO's, which the router stored; the drc check stops on clock wires
# above a stored range (DRT-0415)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# written as the router left it, ahead of any extraction
write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_DIR)/final.v

save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(ECO_DIR)/final.png
