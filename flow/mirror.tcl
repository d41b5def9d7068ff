# optimize_mirroring walks the nets in the order of a hash table keyed by address, and the ties in its sort by
# wire length then fall out as the heap lies, which differs between runs of one commit (runs/rebuild.rst); this
# does the same greedy flip in an order fixed by wire length and name
set mirror_large_net 100

proc mirror_hpwl {box} {
  return [expr {[lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]}]
}

proc mirror_box {net} {
  set rect [$net getTermBBox]
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc mirror_flip {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
}

# the summed wire length of an instance's nets, a net counted once for each pin it has there
proc mirror_inst_hpwl {inst} {
  upvar #0 mirror_boxes boxes
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $boxes [$net getName]]} {
      incr total [mirror_hpwl [dict get $boxes [$net getName]]]
    }
  }
  return $total
}

proc mirror_cells {block} {
  upvar #0 mirror_boxes boxes
  set boxes {}
  set order {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] > $::mirror_large_net} continue
    set box [mirror_box $net]
    dict set boxes [$net getName] $box
    lappend order [list [mirror_hpwl $box] [$net getName] $net]
  }
  set order [lsort -index 1 $order]
  set order [lsort -integer -decreasing -index 0 $order]
  set before [tcl::mathop::+ 0 {*}[lmap entry $order {lindex $entry 0}]]

  # candidates: a movable core cell with a pin on the edge of a net's box, longest nets first
  set candidates {}
  set seen {}
  foreach entry $order {
    lassign $entry hpwl name net
    lassign [dict get $boxes $name] x1 y1 x2 y2
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[dict exists $seen $inst_name] || ![$inst isCore] || [$inst isFixed]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found || ($x != $x1 && $x != $x2 && $y != $y1 && $y != $y2)} continue
      dict set seen $inst_name 1
      lappend candidates $inst
    }
  }

  # each candidate flips about its vertical axis, and flips back unless its nets got shorter
  set flipped 0
  foreach inst $candidates {
    set cost [mirror_inst_hpwl $inst]
    set orient [$inst getOrient]
    set saved {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $boxes [$net getName]]} {
        dict set saved [$net getName] [dict get $boxes [$net getName]]
      }
    }
    $inst setLocationOrient [mirror_flip $orient]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $saved [$net getName]]} {
        dict set boxes [$net getName] [mirror_box $net]
      }
    }
    if {[mirror_inst_hpwl $inst] >= $cost} {
      $inst setLocationOrient $orient
      dict for {name box} $saved {
        dict set boxes $name $box
      }
    } else {
      incr flipped
    }
  }
  set after [tcl::mathop::+ 0 {*}[lmap name [dict keys $boxes] {mirror_hpwl [dict get $boxes $name]}]]
  set units [$block getDbUnitsPerMicron]
  puts [format "mirror: %d of %d candidates flipped, HPWL of nets under %d pins %.1f um before, %.1f um after" \
    $flipped [llength $candidates] $::mirror_large_net [expr {$before / double($units)}] \
    [expr {$after / double($units)}]]
  return $flipped
}
