read_db $::env(FLOW_DIR)/eco_placed.odb
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
source flow/wires.tcl

# the router's first round builds and checks every window of the block with every routed net in it, about 50
# minutes however few nets changed, so each routed net is held as a special net with its shapes copied into
# special wires, which the router only avoids (it ignores a special net's own wire). The router destroys every
# wire still attached to a net when it writes back, so the held wires wait as global wires meanwhile.
proc hold_nets {block} {
  set held {}
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    keep_wire $net

    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides

    set swire [odb::dbSWire_create $net ROUTED]
    $pitr begin $wire
    while {[$pitr getNextPath $path]} {
      while {[$pitr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set point [$pshape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point x] [$point y] STRIPE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
      }
    }
    $net setSpecial
    lappend held [list $net $swire $guides [$wire length] [$wire count]]
  }
  return $held
}

proc release_nets {held} {
  set altered {}
  foreach item $held {
    lassign $item net swire guides length count
    odb::dbSWire_destroy $swire
    $net clearSpecial
    set wire [put_back_wire $net]
    if {[$wire length] != $length || [$wire count] != $count} {
      lappend altered [$net getName]
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $connected
    }
  }
  if {[llength $altered] > 0} {
    error "[llength $altered] held nets came back altered: [lrange $altered 0 9]"
  }
}

# the stored access points go too, because the router's write-back crashed in dbITerm::setAccessPoint on the held
# nets' pins while they stayed; it finds new ones for the routed nets' pins
proc clear_access_points {block} {
  set pin_access 0
  foreach inst [$block getInsts] {
    set pin_access [expr {max($pin_access, [$inst getPinAccessIdx])}]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index <= $pin_access} {incr index} {
        $master clearPinAccess $index
      }
    }
  }
}

# signal nets of two pins or more without a wire
proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $net
    }
  }
  return $open
}

# cells swapped between flavours of one footprint keep their wires, and nothing is routed
if {[llength [open_nets $block]] == 0} {
  puts "ECO: no net to route"
  write_db $::env(FLOW_DIR)/eco.odb
  close [open $::env(FLOW_DIR)/eco_nets.txt w]
  exit
}

# a held net cannot give way, so a violation against one stays. After a short first pass, the wires of every net
# that a violation names are taken up and the route runs again with only those, as for DRT-1231.
set routed {}
set rounds [list 5 $::env(ROUTE_END_ITERATION) $::env(ROUTE_END_ITERATION)]
for {set pass 1} {$pass <= [llength $rounds]} {incr pass} {
  set open [open_nets $block]
  lappend routed {*}$open
  set held [hold_nets $block]
  puts "ECO: pass $pass, [llength $open] nets to route, [llength $held] held"
  if {[llength $open] == 0} {
    error "no net to route in pass $pass"
  }
  clear_access_points $block
  detailed_route -droute_end_iter [lindex $rounds $pass-1] -output_drc $::env(FLOW_DIR)/eco_drc.rpt -verbose 1
  release_nets $held

  set file [open $::env(FLOW_DIR)/eco_drc.rpt]
  set names {}
  set violations 0
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type:} $line]} {
      incr violations
    }
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names [string map {\\ {}} $name]
      }
    }
  }
  close $file
  set names [lsort -unique $names]
  puts "ECO: pass $pass left $violations violations on [llength $names] nets"
  if {$violations == 0} {
    break
  }
  # only the nets of this ECO are taken up again: a held net's stored guides no longer reach its pins once the
  # others have moved (DRT-0218), so a violation between two held nets stops the stage
  set changed {}
  foreach net [lsort -unique $routed] {
    if {[$net getName] in $names} {
      lappend changed $net
    }
  }
  if {$pass == [llength $rounds] || [llength $changed] == 0} {
    error "ECO route left $violations violations on [llength $names] nets (eco_drc.rpt): [lrange $names 0 9]"
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# every changed net routed
set unrouted {}
foreach net [lsort -unique $routed] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
}

# the database and the routed nets' names, which flow/eco_check.tcl checks in a session of its own
write_db $::env(FLOW_DIR)/eco.odb
set stream [open $::env(FLOW_DIR)/eco_nets.txt w]
foreach net [lsort -unique $routed] {
  puts $stream [$net getName]
}
close $stream
