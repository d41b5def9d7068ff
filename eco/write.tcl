read_db $::env(ECO_DIR)/eco.odb

# written as the router left it, ahead of any extraction
write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_DIR)/final.v

# the changed nets shown over the layout
set block [ord::get_db_block]
set file [open $::env(ECO_DIR)/eco_nets.txt]
foreach name [split [read -nonewline $file] \n] {
  select -name $name -type Net -highlight 0
}
close $file
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(ECO_DIR)/final.png
