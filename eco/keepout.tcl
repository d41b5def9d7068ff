# the router judges the ECO's nets against the held wires as special wires and misses some end-of-line and
# corner spacings that the check of the written database finds, so the held net's shapes on the marker's layer
# next to each marker are given to it again as obstructions, which it judges by every rule, and the ECO nets near
# the marker are routed again; the obstructions go once they are routed
read_db $::env(ECO_DIR)/eco.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set keepouts $::env(ECO_DIR)/keepouts.txt

if {$::env(KEEPOUT_STEP) eq "remove"} {
  set stream [open $keepouts]
  set boxes [split [read -nonewline $stream] \n]
  close $stream
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {$key in $boxes} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $boxes]} {
    error "ECO: $removed of [llength $boxes] keep-outs found to remove"
  }
  puts "ECO: $removed keep-outs removed"
  write_db $::env(ECO_DIR)/eco.odb
  exit
}

# boxes of a net's wires and via enclosures on one layer that touch a box
proc held_shapes {net layer box} {
  lassign $box x_low y_low x_high y_high
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $pitr begin $wire
  while {[$pitr getNextPath $path]} {
    while {[$pitr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      set rects {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        set point [$pshape cget -point]
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend rects [list [expr {[$point x] + [$via_box xMin]}] [expr {[$point y] + [$via_box yMin]}] \
              [expr {[$point x] + [$via_box xMax]}] [expr {[$point y] + [$via_box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        set rect [$shape getBox]
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      foreach rect $rects {
        lassign $rect xa ya xb yb
        if {$xa <= $x_high && $xb >= $x_low && $ya <= $y_high && $yb >= $y_low && $rect ni $found} {
          lappend found $rect
        }
      }
    }
  }
  return $found
}

set stream [open $::env(ECO_DIR)/eco_nets_routed.txt]
set eco_nets [lsort -unique [split [read -nonewline $stream] \n]]
close $stream
set stream [open $::env(ECO_DIR)/check/eco_check_drc.rpt]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set bloat [expr {round($::env(ECO_KEEPOUT_UM) * $units)}]
set boxes {}
set again {}
foreach {type sources bbox} $lines {
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $bbox - x1 y1 x2 y2 layer_name]} {
    error "ECO: unparsed marker: $bbox"
  }
  set named {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set name [string map {\\ {}} $name]
    foreach eco_net $eco_nets {
      if {[string map {\\ {}} $eco_net] eq $name} {
        lappend named $eco_net
      }
    }
  }
  if {[llength $named] == 0} {
    error "ECO: a marker names no net of the ECO: $type $sources"
  }
  lappend again {*}$named
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set box [list [expr {round($x1 * $units) - $bloat}] [expr {round($y1 * $units) - $bloat}] \
    [expr {round($x2 * $units) + $bloat}] [expr {round($y2 * $units) + $bloat}]]

  # the marker itself, so that the ECO net leaves the spot, and the shapes of the held nets that it names, on
  # its layer and within the margin of it
  set spot [list [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] \
    [expr {round($y2 * $units)}]]
  if {"$layer_name $spot" ni $boxes} {
    odb::dbObstruction_create $block $layer {*}$spot
    lappend boxes "$layer_name $spot"
  }
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $named} {
      continue
    }
    foreach shape [held_shapes $net $layer $box] {
      set key "$layer_name $shape"
      if {$key ni $boxes} {
        odb::dbObstruction_create $block $layer {*}$shape
        lappend boxes $key
      }
    }
  }

  # an ECO net routed alone beside another ECO net's held pins found no clean access, so every ECO net with a
  # cell in the marker's neighbourhood is routed again with it
  lassign $box x_low y_low x_high y_high
  set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * $units)}]
  foreach eco_net $eco_nets {
    foreach iterm [[$block findNet $eco_net] getITerms] {
      set area [[$iterm getInst] getBBox]
      if {[$area xMin] <= $x_high + $reach && [$area xMax] >= $x_low - $reach
          && [$area yMin] <= $y_high + $reach && [$area yMax] >= $y_low - $reach} {
        lappend again $eco_net
        break
      }
    }
  }
}
if {[llength $boxes] == 0} {
  error "ECO: no marker read from check/eco_check_drc.rpt"
}

foreach name [lsort -unique $again] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $boxes] keep-outs, [llength [lsort -unique $again]] nets to route again: [lsort -unique $again]"
set stream [open $keepouts w]
puts $stream [join $boxes \n]
close $stream
write_db $::env(ECO_DIR)/eco_placed.odb
