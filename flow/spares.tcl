set spare_start [clock milliseconds]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set units [$block getDbUnitsPerMicron]

# cluster content
if {$::env(SPARE_VT) ni $::env(SYNTH_VT)} {
  error "SPARE_VT $::env(SPARE_VT) is none of SYNTH_VT $::env(SYNTH_VT)"
}
lassign $::env(TIE_LOW) tie_cell tie_pin
set members [list [list tie [[ord::get_db] findMaster $tie_cell]]]
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] cell count
  set name ${cell}_ASAP7_75t_$::env(SPARE_VT)
  foreach pattern $::env(REPAIR_DONT_USE) {
    if {[string match $pattern $name]} {
      error "spare cell $name is barred from repair by $pattern"
    }
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "the kit has no cell $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${cell}_$index $master]
  }
}
set cluster_width 0
set cluster_area 0.0
foreach member $members {
  set master [lindex $member 1]
  incr cluster_width [$master getWidth]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# occupied width by row in bins of ten sites, where a macro and its halo fill their bins many times over so that
# no window touching them passes as free
set bin [expr {10 * $site_width}]
set row_count [expr {[$core dy] / $row_height}]
set bin_count [expr {[$core dx] / $bin}]
set blocked [expr {1000 * $bin}]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
array set used {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set low_row [expr {max(0, ([$box yMin] - $halo - [$core yMin]) / $row_height)}]
    set high_row [expr {min($row_count - 1, ([$box yMax] + $halo - [$core yMin]) / $row_height)}]
    set low_bin [expr {max(0, ([$box xMin] - $halo - [$core xMin]) / $bin)}]
    set high_bin [expr {min($bin_count - 1, ([$box xMax] + $halo - [$core xMin]) / $bin)}]
    for {set row $low_row} {$row <= $high_row} {incr row} {
      for {set column $low_bin} {$column <= $high_bin} {incr column} {
        set used($row,$column) $blocked
      }
    }
    continue
  }
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height}]
  if {$row < 0 || $row >= $row_count} continue
  set left [expr {max([$box xMin], [$core xMin]) - [$core xMin]}]
  set right [expr {min([$box xMax], [$core xMax]) - [$core xMin]}]
  for {set column [expr {$left / $bin}]} {$column * $bin < $right && $column < $bin_count} {incr column} {
    set overlap [expr {min($right, ($column + 1) * $bin) - max($left, $column * $bin)}]
    if {[info exists used($row,$column)]} {
      set used($row,$column) [expr {$used($row,$column) + $overlap}]
    } else {
      set used($row,$column) $overlap
    }
  }
}

# running sums of each row's bins
set prefix {}
for {set row 0} {$row < $row_count} {incr row} {
  set sums [list 0]
  set total 0
  for {set column 0} {$column < $bin_count} {incr column} {
    if {[info exists used($row,$column)]} {
      incr total $used($row,$column)
    }
    lappend sums $total
  }
  lappend prefix $sums
}

# windows of four rows and twice the cluster's length, tried nearest first up to a pitch from the grid point, and
# a cluster takes one only where half of it is free, so that legalisation just nudges the neighbours
set pitch [expr {round($::env(SPARE_PITCH_UM) * $units)}]
set window_rows 4
set window_bins [expr {int(ceil(2.0 * $cluster_width / $window_rows / $bin))}]
set capacity [expr {$window_rows * $window_bins * $bin}]
set offsets {}
for {set row [expr {-$pitch / $row_height}]} {$row * $row_height <= $pitch} {incr row} {
  for {set column [expr {-$pitch / $bin}]} {$column * $bin <= $pitch} {incr column} {
    set distance [expr {abs($row) * $row_height + abs($column) * $bin}]
    if {$distance <= $pitch} {
      lappend offsets [list $distance $row $column]
    }
  }
}
set offsets [lsort -integer -index 0 $offsets]

proc window_use {row column} {
  global prefix window_rows window_bins
  set sum 0
  for {set line $row} {$line < $row + $window_rows} {incr line} {
    set sums [lindex $prefix $line]
    incr sum [expr {[lindex $sums [expr {$column + $window_bins}]] - [lindex $sums $column]}]
  }
  return $sum
}

# row orientations by height
set orients [dict create]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# grid centred on the core, columns counted from the west and rows from the south
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set first_x [expr {([$core xMin] + [$core xMax]) / 2 - ($columns - 1) * $pitch / 2}]
set first_y [expr {([$core yMin] + [$core yMax]) / 2 - ($rows - 1) * $pitch / 2}]

# each grid point's nearest window with room for a cluster, else the emptiest one clear of the macros
set candidates {}
for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $columns} {incr grid_column} {
    set cluster c${grid_column}r$grid_row
    set x [expr {$first_x + $grid_column * $pitch}]
    set y [expr {$first_y + $grid_row * $pitch}]
    set base_row [expr {round(double($y - [$core yMin]) / $row_height - $window_rows / 2.0)}]
    set base_column [expr {round(double($x - [$core xMin]) / $bin - $window_bins / 2.0)}]
    set chosen {}
    set emptiest {}
    foreach offset $offsets {
      lassign $offset distance row_offset column_offset
      set row [expr {$base_row + $row_offset}]
      set column [expr {$base_column + $column_offset}]
      if {$row < 0 || $column < 0 || $row + $window_rows > $row_count || $column + $window_bins > $bin_count} {
        continue
      }
      set use [window_use $row $column]
      if {$use >= $blocked} continue
      if {$capacity - $use >= $cluster_width} {
        set chosen [list $cluster $distance $row $column $use]
        break
      }
      if {$emptiest eq "" || $use < [lindex $emptiest 4]} {
        set emptiest [list $cluster $distance $row $column $use]
      }
    }
    if {$chosen eq ""} {
      set chosen $emptiest
    }
    if {$chosen eq ""} {
      puts "spares: $cluster left out, no row space clear of the macros within [expr {$pitch / $units}] um"
      continue
    }
    lappend candidates $chosen
  }
}

# points over the SRAMs are pushed off them, often next to another point's cluster, so the points nearest their
# windows go first and one whose window lies within half a pitch of a placed cluster is left out
set spares {}
set ties {}
set places {}
foreach candidate [lsort -integer -index 1 $candidates] {
  lassign $candidate cluster distance row column use
  set centre_x [expr {[$core xMin] + ($column + $window_bins / 2.0) * $bin}]
  set centre_y [expr {[$core yMin] + ($row + $window_rows / 2.0) * $row_height}]
  set neighbour ""
  dict for {other place} $places {
    lassign $place other_x other_y
    if {abs($centre_x - $other_x) + abs($centre_y - $other_y) < $pitch / 2} {
      set neighbour $other
    }
  }
  if {$neighbour ne ""} {
    puts "spares: $cluster left out, its window lies beside $neighbour"
    continue
  }
  dict set places $cluster [list $centre_x $centre_y]

  # the members left to right, about a quarter of the cluster's length in each of the four rows
  set net [odb::dbNet_create $block spare_${cluster}_low]
  lappend ties [$net getName]
  set line 0
  set placed 0
  set left [expr {[$core xMin] + $column * $bin}]
  set cursor $left
  foreach member $members {
    lassign $member suffix master
    if {$placed >= ($line + 1) * $cluster_width / $window_rows && $line < $window_rows - 1} {
      incr line
      set cursor $left
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
    set inst_y [expr {[$core yMin] + ($row + $line) * $row_height}]
    $inst setOrient [dict get $orients $inst_y]
    $inst setLocation $cursor $inst_y
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    incr placed [$master getWidth]
    lappend spares [$inst getName]
    if {$suffix eq "tie"} {
      [$inst findITerm $tie_pin] connect $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  puts [format "spares: %s at (%.2f, %.2f) um, %.1f um from its grid point, %.1f of %.1f um of the window free" \
    $cluster [expr {$centre_x / $units}] [expr {$centre_y / $units}] [expr {double($distance) / $units}] \
    [expr {double($capacity - $use) / $units}] [expr {double($capacity) / $units}]]
}

# supplies, and no repair may remove, resize or buffer a spare
global_connect
set_dont_touch [get_cells $spares]
set_dont_touch [get_nets $ties]
puts [format "spares: %d clusters of %d cells, %d cells and %.1f um2 in all, inserted in %.1f s" [dict size $places] \
  [llength $members] [llength $spares] [expr {[dict size $places] * $cluster_area}] \
  [expr {([clock milliseconds] - $spare_start) / 1000.0}]]
