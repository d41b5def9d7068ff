read_db $::env(ECO_START)
set ::clock_tree_built 1
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
set block [ord::get_db_block]
source flow/wires.tcl

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# each routed net's wire waits in its global-wire slot while the global route runs
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    keep_wire $net
  }
}
global_route -start_incremental

# the plan's edits: new nets, then spare pins off their tie nets onto design nets and the enable's loads moved;
# dont_touch comes off a cell or net while it changes
set file [open $::env(ECO_DIR)/plan.txt]
set lines [split [read -nonewline $file] \n]
close $file
set before {}
set untouchable {}
foreach line $lines {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "ECO: net [lindex $fields 1] already exists"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "ECO: plan line '$line' names no instance or net"
      }
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouchable $inst
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      foreach changed_net [list $old $net] {
        if {$changed_net eq "NULL"} {
          continue
        }
        if {![dict exists $before [$changed_net getName]]} {
          dict set before [$changed_net getName] [pins_of $changed_net]
        }
        if {[$changed_net isDoNotTouch]} {
          $changed_net setDoNotTouch 0
          lappend untouchable $changed_net
        }
      }
      if {$old ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    default {
      error "ECO: plan line '$line' not understood"
    }
  }
}

# dont_touch back on every spare and tie net that was changed
foreach object [lsort -unique $untouchable] {
  $object setDoNotTouch 1
}
puts "ECO: dont_touch restored on [llength [lsort -unique $untouchable]] cells and nets"

# the wires of every net whose pins changed go, and the global route gives those nets new guides
set changed {}
dict for {name pins} $before {
  set net [$block findNet $name]
  if {[pins_of $net] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}
puts "ECO: [llength $changed] nets to route: [lsort $changed]"
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/eco_congestion.rpt -verbose

# every other net takes its own wire back
set restored 0
foreach net [$block getNets] {
  if {[$net getName] in $changed} {
    continue
  }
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
puts "ECO: wires put back on $restored nets"

# a net left with one pin keeps no wire and is not routed
set routed {}
set bare {}
foreach name [lsort $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed $name
  } else {
    lappend bare $name
  }
}
puts "ECO: [llength $bare] nets left with one pin and no wire: $bare"
set stream [open $::env(ECO_DIR)/eco_nets_planned.txt w]
puts $stream [join $routed \n]
close $stream
set stream [open $::env(ECO_DIR)/eco_nets_bare.txt w]
puts $stream [join $bare \n]
close $stream
write_db $::env(ECO_DIR)/eco_placed.odb
