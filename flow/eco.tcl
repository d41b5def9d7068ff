# slack of the extracted routed database, one corner a session (flow/corner_slack.tcl)
set setup 1e9
set hold 1e9
set endpoints {}
set slews 0
foreach corner {ss ff} {
  set file [open $::env(FLOW_DIR)/route_slack_$corner.txt]
  set before [read $file]
  close $file
  set setup [expr {min($setup, [dict get $before setup_ps])}]
  set hold [expr {min($hold, [dict get $before hold_ps])}]
  lappend endpoints {*}[dict get $before endpoints]
  set slews [expr {max($slews, [dict get $before slew_misses])}]
}
set endpoints [lsort -unique $endpoints]
puts [format "ECO: setup %.1f ps, hold %.1f ps at the worse corner, %d hold misses, %d slew misses" $setup $hold \
  [llength $endpoints] $slews]

# a copy keeps the date of route.odb, which make would take for out of date
proc pass_on {} {
  file copy $::env(FLOW_DIR)/route.odb $::env(FLOW_DIR)/eco.odb
  file mtime $::env(FLOW_DIR)/eco.odb [clock seconds]
  puts "ECO: no change, route.odb passed on"
}

# one round only: the endpoints of a second would need the changed database extracted first
if {$::env(ECO_HOLD_ROUNDS) > 1} {
  error "ECO_HOLD_ROUNDS is $::env(ECO_HOLD_ROUNDS); the stage runs one round of hold buffers or none"
}

# with nothing to mend, or hold rounds off, the routed database goes on as it is
file delete $::env(FLOW_DIR)/eco.odb $::env(FLOW_DIR)/eco_placed.odb
if {$setup >= 0 && ($slews == 0 || (!$::env(ECO_SLEW_REPAIR) && !$::env(ECO_SLEW_SWAP)))
    && ([llength $endpoints] == 0 || $::env(ECO_HOLD_ROUNDS) == 0)} {
  pass_on
  exit
}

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
set units [$block getDbUnitsPerMicron]
source flow/wires.tcl

# a master's size, pin shapes and obstructions on routing and cut layers, as a number shared by equal masters.
# The threshold-voltage flavours of a cell differ only in their implant layers, so a swap between them keeps
# every wire, and rerouting such nets against held wires left spacing violations on the third pass.
proc footprint {master} {
  set name [$master getName]
  if {[dict exists $::footprint_of $name]} {
    return [dict get $::footprint_of $name]
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? [[$box getTechVia] getName] : [$layer getName]}]
        lappend shapes [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set layer_name [expr {$layer eq "NULL" ? [[$box getTechVia] getName] : [$layer getName]}]
    lappend shapes obstruction $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {![dict exists $::footprint_ids $shapes]} {
    dict set ::footprint_ids $shapes [dict size $::footprint_ids]
  }
  dict set ::footprint_of $name [dict get $::footprint_ids $shapes]
  return [dict get $::footprint_of $name]
}
set ::footprint_of [dict create]
set ::footprint_ids [dict create]

# each signal net's pins with their cells' footprints and places; a net whose line changes must be routed again
proc net_lines {block} {
  set lines [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set line {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend line [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation] \
        [$inst getOrient]
    }
    dict set lines [$net getName] [lsort $line]
  }
  return $lines
}

# extracted parasitics over placement estimates, so that nets made by the repair get an estimate at least; the
# constraints come again after them, so that the port budgets' reference register is chosen as sign-off does
estimate_parasitics -placement
foreach scene {ss ff} {
  read_spef -corner $scene $::env(FLOW_DIR)/route.spef
}
read_sdc $::env(SDC_FILE)
foreach scene {ss ff} {
  read_spef -corner $scene $::env(FLOW_DIR)/route.spef
}

# setup slack at SS in the functional mode; a path that the mode leaves out has all the room there is
proc setup_slack {pin} {
  set ends [find_timing_paths -path_delay max -scenes ss -to [get_pins $pin] -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

set before_lines [net_lines $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair_timing takes up the wires of every net of a cell that it swaps, where the database's own swap keeps
# them, so each routed net's wire is kept and put back below where the pins kept their shapes
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    keep_wire $net
  }
}

global_route -start_incremental

# long nets that the detailed route made slower than the global-route estimate
if {$slews > 0 && $::env(ECO_SLEW_REPAIR)} {
  repair_design
}

# the pins over their slew limit, from the checker's own report
source flow/slew_report.tcl
proc slew_violators {} {
  set path $::env(FLOW_DIR)/eco_slew.rpt
  sta::redirect_file_begin $path
  report_check_types -max_slew -violators -digits 1
  sta::redirect_file_end
  return [slew_report_pins $path [sta::max_slew_violation_count]]
}

# the next faster flavour of a master with the same footprint, or an empty string
proc faster_flavour {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
      if {$faster ne "NULL" && [footprint $faster] == [footprint $master]} {
        return $faster
      }
      return ""
    }
  }
  return ""
}

# the driver of each net over its slew limit goes one flavour faster, which keeps every wire
if {$slews > 0 && $::env(ECO_SLEW_SWAP)} {
  set swaps 0
  set swapped_drivers [dict create]
  foreach pin [lsort -unique [slew_violators]] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $swapped_drivers [$inst getName]]} continue
      dict set swapped_drivers [$inst getName] 1
      set faster [faster_flavour [$inst getMaster]]
      if {$faster eq ""} {
        puts "ECO: $pin misses its slew limit, and [$inst getName] ([[$inst getMaster] getName]) has no faster flavour"
        continue
      }
      puts "ECO: $pin misses its slew limit; [$inst getName] swapped from [[$inst getMaster] getName] to\
        [$faster getName]"
      $inst swapMaster $faster
      incr swaps
    }
  }
  puts "ECO: $swaps drivers swapped for slew, [sta::max_slew_violation_count] slew misses left on these parasitics"
}
if {$setup < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
}

# repair_timing -hold on these mixed parasitics made slack worse where a split net lost its extracted wire, so
# hold misses, as the one-corner sessions found them, get buffers of their own. A buffer takes every register
# input of the missing endpoint's net that has setup room, because a buffer ahead of some loads alone lightens
# the net and the rest then miss (4 of 8 link input loads on the pass of 1a913bf).
set added 0
set buffers {}
set groups [dict create]
foreach pin $endpoints {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      dict set groups [get_full_name $net] [get_full_name $load] 1
    }
  }
}
set skipped 0
dict for {name loads} $groups {
  set group {}
  set xs 0.0
  set ys 0.0
  foreach pin [dict keys $loads] {
    if {[setup_slack $pin] < $::env(ECO_HOLD_SETUP_ROOM_PS) * 1e-12} {
      incr skipped
      continue
    }
    lappend group $pin
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  if {[llength $group] == 0} continue
  incr added
  set count [llength $group]
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $group] \
    -location [list [expr {$xs / $count / $units}] [expr {$ys / $count / $units}]] \
    -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  foreach iterm [[[sta::sta_to_db_pin [get_pins [lindex $group 0]]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend buffers [[$iterm getInst] getName] "$count loads of $name"
    }
  }
}
puts "ECO: [llength $endpoints] endpoints under the margin, [dict size $groups] nets, $skipped loads without setup\
  room"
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

foreach {name pin} $buffers {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "ECO: %s at (%.3f, %.3f) ahead of %s" $name [expr {double($x) / $units}] \
    [expr {double($y) / $units}] $pin]
}

# the wires of every net whose pins changed go; the global route gives those nets new guides, and every other
# net keeps the guides that the detailed route stored
set changed {}
set kept {}
dict for {name line} [net_lines $block] {
  set net [$block findNet $name]
  if {![dict exists $before_lines $name] || [dict get $before_lines $name] ne $line} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  } else {
    lappend kept $net
  }
}
puts "ECO: [llength $changed] nets to route again: $changed"
if {$added > 0 && [llength $changed] == 0} {
  error "ECO: $added hold buffers reported, but no net changed"
}
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_congestion.rpt -verbose

set restored 0
foreach net $kept {
  if {[$net getWire] eq "NULL" && [$net getGlobalWire] ne "NULL"} {
    put_back_wire $net
    incr restored
  }
}
foreach net [$block getNets] {
  if {[$net getGlobalWire] ne "NULL"} {
    odb::dbWire_destroy [$net getGlobalWire]
  }
}
puts "ECO: wires put back on $restored nets whose pins kept their shapes"

# flow/eco_route.tcl routes the changed nets; cells swapped to another flavour go on with their wires
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
puts "ECO: $swapped cells new or of another master"
if {[llength $changed] > 0 || $swapped > 0} {
  write_db $::env(FLOW_DIR)/eco_placed.odb
} else {
  pass_on
}
