read_db $::env(FLOW_DIR)/final.odb

# the clock ports are plain signals in the database, and the top's tools want them marked
foreach name $::env(CLOCK_PORTS) {
  [[ord::get_db_block] findBTerm $name] setSigType CLOCK
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN).lef
