set corner $::env(CORNER)
source flow/libraries.tcl
read_corner_liberty [string toupper $corner]
set out $::env(OUT_PREFIX)

# the estimate of global_route.odb, or the extraction of route.odb, read as sign-off reads parasitics
if {$::env(PARASITICS) eq "extraction"} {
  read_db $::env(FLOW_DIR)/route.odb
  set ::clock_tree_built 1
  read_spef $::env(FLOW_DIR)/route.spef
  read_sdc $::env(SDC_FILE)
  read_spef $::env(FLOW_DIR)/route.spef
} elseif {$::env(PARASITICS) eq "estimate"} {
  read_db $::env(FLOW_DIR)/global_route.odb
  set ::clock_tree_built 1
  source $::env(PLATFORM_DIR)/setRC.tcl
  set layers [expr {$::env(LAYER_RC) eq "fitted" ? $::env(ROUTE_LAYER_RC)
                    : $::env(LAYER_RC) eq "platform" ? {} : $::env(LAYER_RC)}]
  foreach {layer r c} $layers {
    set_layer_rc -layer $layer -resistance $r -capacitance $c
  }
  source flow/constraints.tcl
  read_constraints -global_routing
} else {
  error "PARASITICS is '$::env(PARASITICS)', not estimate or extraction"
}

# endpoint, slack (ps) and start point of every timed endpoint
proc write_ends {file side} {
  set channel [open $file w]
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    puts $channel "[get_full_name [$path pin]] [format %.1f [expr {1e12 * [$path slack]}]]\
      [get_full_name [get_property $path startpoint]]"
    incr count
  }
  close $channel
  if {$count == 0} {
    error "no $side paths"
  }
}
write_ends ${out}_setup.txt max
unset_case_analysis [get_ports scan_en]
write_ends ${out}_hold.txt min

# every pin over 150 ps, listed by the slew check under a design limit of 150 ps set for this listing alone
set_max_transition 150 [current_design]
report_check_types -max_slew -violators > ${out}_slew.rpt
set report [open ${out}_slew.rpt]
set channel [open ${out}_slew.txt w]
set count 0
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin slew]} {
    puts $channel "$pin $slew"
    incr count
  }
}
close $report
close $channel
if {$count == 0} {
  error "no pin over 150 ps in ${out}_slew.rpt"
}
