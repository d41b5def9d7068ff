# slack of an extracted database at one corner, in a session with that corner alone, as sign-off times it
set stage $::env(SLACK_STAGE)
set corner $::env(SLACK_CORNER)
source flow/libraries.tcl
read_corner_liberty [string toupper $corner]
read_db $::env(FLOW_DIR)/$stage.odb
set ::clock_tree_built 1

# the constraints pick the port budgets' reference register by its arrival, so the parasitics come first, and
# again after the constraints' loads
read_spef $::env(FLOW_DIR)/$stage.spef
read_sdc $::env(SDC_FILE)
read_spef $::env(FLOW_DIR)/$stage.spef

# slew misses, setup in the functional mode, hold with the scan enable free so that shift paths count too
set slews [sta::max_slew_violation_count]
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
unset_case_analysis [get_ports scan_en]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set misses {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $::env(ECO_HOLD_MARGIN_PS)] {
  lappend misses [get_full_name [$end pin]]
}
set misses [lsort -unique $misses]

set figures [dict create setup_ps [format %.1f $setup] hold_ps [format %.1f $hold] hold_misses [llength $misses] \
  slew_misses $slews endpoints $misses]
set out [open $::env(FLOW_DIR)/${stage}_slack_$corner.txt w]
puts $out $figures
close $out
puts "$stage at $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, [llength $misses] endpoints\
  under $::env(ECO_HOLD_MARGIN_PS) ps of hold, $slews slew misses"

# the ECO may spend setup down to its margin, and hold down to its own margin where hold met it
if {$stage eq "eco"} {
  set file [open $::env(FLOW_DIR)/route_slack_$corner.txt]
  set before [read $file]
  close $file
  set failures {}
  set floor [expr {min([dict get $before setup_ps], $::env(ECO_SETUP_MARGIN_PS))}]
  if {$setup < $floor} {
    lappend failures "setup [format %.1f $setup] ps, under $floor ps"
  }
  # neighbours of the new wires move by a fraction of a ps, so hold that met the margin need only meet it still
  set hold_floor [expr {min([dict get $before hold_ps], $::env(ECO_HOLD_MARGIN_PS))}]
  if {$hold < $hold_floor} {
    lappend failures "hold [format %.1f $hold] ps, under $hold_floor ps"
  }
  if {$slews > [dict get $before slew_misses]} {
    lappend failures "$slews slew misses, [dict get $before slew_misses] before"
  }
  if {[llength $misses] > [dict get $before hold_misses]} {
    lappend failures "[llength $misses] hold misses, [dict get $before hold_misses] before"
  }
  if {[llength $failures] > 0} {
    error "ECO made timing worse at $corner: [join $failures {; }]"
  }
}
