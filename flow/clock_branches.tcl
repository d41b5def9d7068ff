# a clock buffer clkbuf_KIND_INDEX of the given master placed at x y (database units), between the pin iterm and
# the net that drove it, on a new clock net clknet_KIND_INDEX; returns the buffer
proc insert_clock_buffer {block master iterm kind index x y} {
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_${kind}_$index]
  set branch [odb::dbNet_create $block clknet_${kind}_$index]
  $branch setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# register clock pins on a branch net of a tree get a buffer of the given master each,
# placed on the register, so that every register hangs on a leaf net; the count is printed and returned
proc buffer_lone_sinks {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set tree_buffers $::env(CTS_BUFFERS)
  set index 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    # a branch net drives more tree buffers than registers; a leaf net that also feeds a buffer stays as it is
    set buffers 0
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_master [[$load getInst] getMaster]
      if {[lsearch -exact $tree_buffers [$load_master getName]] >= 0} {
        incr buffers
      } elseif {[$load_master isSequential]} {
        incr registers
      }
    }
    if {$buffers <= $registers} continue
    lassign [[$iterm getInst] getLocation] x y
    set buffer [insert_clock_buffer $block $master $iterm lone $index $x $y]
    puts "[[$iterm getInst] getName] hung on its own leaf buffer [$buffer getName] under [$net getName]"
    incr index
  }
  puts "$index registers on branch nets given a leaf buffer"
  return $index
}

# a load of a branch net farther than distance um from the driver gets a repeater of the given master beside the
# driver, so that the long wire has a driver of its own and the branch's near loads no longer wait on it
proc repeat_far_branches {block master_name distance} {
  set master [[ord::get_db] findMaster $master_name]
  set units [$block getDbUnitsPerMicron]
  set tree_buffers $::env(CTS_BUFFERS)
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set buffers 0
    set registers 0
    foreach iterm [$net getITerms] {
      set load_master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[lsearch -exact $tree_buffers [$load_master getName]] >= 0} {
        incr buffers
      } elseif {[$load_master isSequential]} {
        incr registers
      }
    }
    if {$driver eq "" || [lsearch -exact $tree_buffers [[$driver getMaster] getName]] < 0 || $buffers <= $registers} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $distance * $units} continue
      set buffer [insert_clock_buffer $block $master $iterm repeat $index $driver_x $driver_y]
      puts [format "%s repeated by %s, %.1f um from %s" [[$iterm getInst] getName] [$buffer getName] \
        [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $units}] [$driver getName]]
      incr index
    }
  }
  puts "$index far branches repeated"
  return $index
}

# the tree net that feeds a tree buffer's input, and the stage count above it, up to the first driver that is not a
# tree buffer (a clock gate, or the port)
proc tree_root {net} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [lsearch -exact $::env(CTS_BUFFERS) [[$driver getMaster] getName]] < 0} {
      return [list [$net getName] $depth]
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
}

# a register more than distance um from the middle of its leaf net's other registers moves to the nearest leaf
# of the same tree at the same depth, when that leaf's driver is nearer to it
proc rehome_far_sinks {block distance} {
  set units [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]
      } elseif {[$master isSequential] && ![$master isBlock]} { lappend registers $iterm
      } else { incr others }
    }
    if {$driver eq "" || [lsearch -exact $::env(CTS_BUFFERS) [[$driver getMaster] getName]] < 0} continue
    if {[llength $registers] == 0} continue
    set key [tree_root [[$driver findITerm A] getNet]]
    dict lappend leaves $key [list $net $driver $registers]
  }
  set moved 0
  dict for {key entries} $leaves {
    foreach entry $entries {
      lassign $entry net driver registers
      if {[llength $registers] < 3} continue
      set xs [lsort -integer [lmap r $registers {lindex [[$r getInst] getLocation] 0}]]
      set ys [lsort -integer [lmap r $registers {lindex [[$r getInst] getLocation] 1}]]
      set mx [lindex $xs [expr {[llength $xs] / 2}]]
      set my [lindex $ys [expr {[llength $ys] / 2}]]
      foreach r $registers {
        lassign [[$r getInst] getLocation] x y
        if {abs($x - $mx) + abs($y - $my) <= $distance * $units} continue
        lassign [$driver getLocation] dx dy
        set best ""
        set best_distance [expr {abs($x - $dx) + abs($y - $dy)}]
        foreach other $entries {
          lassign $other other_net other_driver
          if {$other_net eq $net} continue
          lassign [$other_driver getLocation] ox oy
          set d [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$d < $best_distance} { set best $other_net; set best_distance $d }
        }
        if {$best eq ""} {
          # a sibling leaf of its own: a buffer beside the register, fed from the leaf driver's input net
          set parent [[$driver findITerm A] getNet]
          set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_far_$moved]
          set leaf [odb::dbNet_create $block clknet_far_$moved]
          $leaf setSigType CLOCK
          [$buffer findITerm A] connect $parent
          [$buffer findITerm Y] connect $leaf
          $r disconnect
          $r connect $leaf
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          puts [format "%s hung on a sibling leaf %s under %s" [[$r getInst] getName] [$buffer getName] [$parent getName]]
          incr moved
          continue
        }
        $r disconnect
        $r connect $best
        puts [format "%s moved from %s to %s, %.1f um from its driver" [[$r getInst] getName] [$net getName] [$best getName] \
          [expr {double($best_distance) / $units}]]
        incr moved
      }
    }
  }
  puts "$moved far registers moved to a nearer leaf"
  return $moved
}
