# hold buffers of the repair (named hold*) by the pin that each chain ends on: a scan input (SI) is a shift-only
# path, any other pin a functional one; usage: CHECK_ODB=db openroad -exit -no_init scripts/hold_buffers.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc chain_ends {inst} {
  set ends {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set next [$load getInst]
    if {[string match hold* [$next getName]]} {
      lappend ends {*}[chain_ends $next]
    } else {
      lappend ends "[$next getName]/[[$load getMTerm] getName]"
    }
  }
  return $ends
}

source scripts/clock_gate.tcl
read_clock_gates $::env(CHECK_ODB)

# the register that launches into a buffer chain
proc chain_start {inst} {
  while {[string match hold* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    set inst $driver
  }
  return $inst
}

set count 0
set area 0.0
set shift {}
set functional {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr count
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]

  # a buffer counts as functional when any end of its chain is
  set kind shift
  foreach end [chain_ends $inst] {
    if {![string match */SI $end]} {
      set kind functional
    }
  }
  lappend $kind [$inst getName]
}

# the first-level groups of the ends, so that a crowd of buffers on one interface shows
proc groups {names} {
  set counts {}
  foreach name $names {
    foreach end [lsort -unique [chain_ends [[ord::get_db_block] findInst $name]]] {
      set group [join [lrange [split $end .] 0 1] .]
      dict incr counts $group
    }
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

# shift-only buffers between flops behind one gate, at a boundary between two, or after a scan_in port's buffer
set within 0
set boundary 0
set port 0
foreach name $shift {
  set inst [$block findInst $name]
  set start [chain_start $inst]
  if {[$start findITerm CLK] eq "NULL"} {
    incr port
    continue
  }
  set launch [clock_gate $start]
  set kind within
  foreach end [chain_ends $inst] {
    if {[clock_gate [$block findInst [string range $end 0 end-3]]] ne $launch} {
      set kind boundary
    }
  }
  incr $kind
}
set latches 0
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]] || [string match DHL* [[$inst getMaster] getName]]} {
    incr latches
  }
}

# spares keep their names when a metal-only change takes one, so they never count as hold buffers
set spares 0
set spare_buffers 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr spare_buffers
    }
  }
}

puts [format "hold buffers %d, area %.1f um2, shift-only %d, functional %d" $count $area [llength $shift] \
  [llength $functional]]
puts "spares $spares apart from the above, $spare_buffers of them buffers"
puts "shift-only buffers within a gate's flops $within, at boundaries between gates $boundary, after scan_in $port;\
  latches $latches"
puts "shift-only ends by group: [lrange [groups $shift] 0 19]"
puts "functional ends by group: [lrange [groups $functional] 0 19]"
if {$count == 0} {
  error "no hold buffer in $::env(CHECK_ODB)"
}
