# worst setup path through each used spare at one corner, with the ECO's extraction
set corner $::env(ECO_CORNER)
source flow/libraries.tcl
read_corner_liberty $corner
read_db $::env(ECO_DIR)/final.odb
set ::clock_tree_built 1
read_spef $::env(ECO_DIR)/final.spef
read_sdc $::env(SDC_FILE)
read_spef $::env(ECO_DIR)/final.spef

set stream [open eco/used_spares.txt]
set worst {}
foreach line [split [read -nonewline $stream] \n] {
  if {[string match "#*" $line]} {
    continue
  }
  set name [lindex [split $line " "] 0]
  set pin [get_pins $name/Y]
  foreach path [find_timing_paths -through $pin -path_delay max] {
    lappend worst [list [expr {1e12 * [$path slack]}] $name [get_full_name [$path pin]]]
  }
}
close $stream
set worst [lsort -real -index 0 $worst]
foreach item [lrange $worst 0 4] {
  lassign $item slack name endpoint
  puts [format "ECO path %s: through %s to %s, slack %.1f ps" $corner $name $endpoint $slack]
}
report_checks -through [get_pins [lindex $worst 0 1]/Y] -path_delay max -fields {slew cap fanout} -digits 1
