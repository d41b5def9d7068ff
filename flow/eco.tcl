read_db $::env(FLOW_DIR)/route.odb
set ::clock_tree_built 1
source flow/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_EXTRA_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# each signal net's pins with their cells' masters and places; a net whose line changes must be routed again
proc net_lines {block} {
  set lines [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set line {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend line [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]
    }
    dict set lines [$net getName] [lsort $line]
  }
  return $lines
}

# extracted parasitics from flow/extract.tcl; nets that a repair splits or makes would have none, so every net
# gets a placement estimate first and the extracted values then replace them
estimate_parasitics -placement
foreach scene {ss ff} {
  read_spef -corner $scene $::env(FLOW_DIR)/route.spef
}

# endpoints under the hold margin at either corner, with the scan enable free so that shift paths count too
proc hold_misses {margin} {
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach scene {ff ss} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max $margin] {
      lappend pins [get_full_name [$end pin]]
    }
  }
  read_sdc $::env(SDC_FILE)
  return [lsort -unique $pins]
}

# setup slack at SS in the functional mode; a path that the mode leaves out has all the room there is
proc setup_slack {pin} {
  set ends [find_timing_paths -path_delay max -scenes ss -to [get_pins $pin] -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

# setup in the functional mode; hold at both corners with the scan enable free, so that shift paths count too
proc misses {} {
  set setup [sta::worst_slack_scene [sta::find_scene ss] max]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene ss] min], [sta::worst_slack_scene [sta::find_scene ff] min])}]
  read_sdc $::env(SDC_FILE)
  puts [format "ECO: setup %.1f ps at SS, hold %.1f ps at the worse corner" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [expr {$setup < 0 || $hold < 0}]
}

set rerouted 0
if {![misses]} {
  puts "ECO: no setup or hold miss on the extracted routed database"
} else {
  set before [net_lines $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100

  # repair_timing -hold on these mixed parasitics made slack worse where a split net lost its extracted wire,
  # so each hold miss gets its own buffer right at the endpoint, where setup has room for it
  set added 0
  set units [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set pins [hold_misses [expr {$::env(ECO_HOLD_MARGIN_PS) * 1e-12}]]
    set skipped 0
    foreach pin $pins {
      if {[setup_slack $pin] < $::env(ECO_HOLD_SETUP_ROOM_PS) * 1e-12} {
        incr skipped
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
      lassign [$inst getLocation] x y
      incr added
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    }
    puts "ECO: hold round $round, [llength $pins] endpoints under the margin, $skipped without setup room"
    if {[llength $pins] == $skipped} {
      break
    }
  }
  puts "ECO: $added hold buffers"

  # unchanged cells are LOCKED through legalization, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [net_lines $block]
  dict for {name line} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $line} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets to route again"
  if {$rerouted > 0} {
    global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_congestion.rpt
    detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -output_drc $::env(FLOW_DIR)/eco_drc.rpt -verbose 1
  }
}

# with nothing changed, the routed database goes on as it is
if {$rerouted > 0} {
  write_db $::env(FLOW_DIR)/eco.odb
} else {
  file copy -force $::env(FLOW_DIR)/route.odb $::env(FLOW_DIR)/eco.odb
}
