read_db $::env(ECO_DIR)/eco.odb

# the flow's layer range back in place of the ECO's, which the router stored; the drc check stops on clock wires
# above a stored range (DRT-0415)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the router gave unconnected input ports a via to their pins, which 1.2 does not have and which breaks M4's
# minimum area, so the wire of every net with a single pin goes
set block [ord::get_db_block]
set cleared {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbWire_destroy [$net getWire]
    lappend cleared [$net getName]
  }
}
puts "ECO: wires taken off [llength $cleared] nets with a single pin: $cleared"

# written as the router left it, ahead of any extraction
write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_DIR)/final.v

save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(ECO_DIR)/final.png
