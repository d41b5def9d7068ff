# where the clock figures of the views come from, at one corner a session: the leaf nets with the slowest
# register clock-pin slew (driver, sinks, extent, load), the earliest and latest registers of clk with their leaf
# drivers, and the clock path to the latest register and to the register with the worst slew; usage:
# VIEW_CORNER=SS openroad -exit -no_init scripts/clock_probe.tcl > file, with the flow's settings in the
# environment, after the views stage (it reads the final database and the views' extraction)
set corner $::env(VIEW_CORNER)
source flow/libraries.tcl
read_corner_liberty $corner
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN)_[string tolower $corner].spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/views.sdc

proc um {dbu} { return [expr {$dbu / 1000.0}] }

proc driver {dbnet} {
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc pin_slew {pin} {
  set worst 0.0
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set slew [sta::Vertex_slew_scenes_string $vertex $rf [sta::scenes] max 0 3]
    if {![string is double -strict $slew]} { error "slew at [get_full_name $pin] reads '$slew'" }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# leaf nets: every net that drives a register clock pin outside the SRAMs
set leaves {}
set slews {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  dict lappend leaves [get_nets -of_objects $pin] $pin
  dict set slews [get_full_name $pin] [pin_slew $pin]
}
if {[dict size $leaves] == 0} { error "no register clock pin found" }

set rows {}
dict for {net pins} $leaves {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [dict get $slews [get_full_name $pin]])}] }
  set dbnet [sta::sta_to_db_net $net]
  set drv [driver $dbnet]
  set xs {}
  set ys {}
  foreach iterm [$dbnet getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cap [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  set master [expr {$drv eq "NULL" ? "-" : [[[$drv getInst] getMaster] getName]}]
  lappend rows [list $worst [llength $pins] $master [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] $cap [get_full_name $net]]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "corner $corner: [llength $rows] leaf nets; the ten with the slowest register clock-pin slew"
puts [format "%8s %5s %-20s %8s %8s %7s  %s" slew_ps sinks driver width_um height_um cap_fF net]
foreach row [lrange $rows 0 9] { puts [format "%8.1f %5d %-20s %8.1f %8.1f %7.1f  %s" {*}$row] }
foreach limit {30 40 50} {
  set count 0
  foreach row $rows { if {[lindex $row 0] > $limit} { incr count } }
  puts "leaf nets over $limit ps: $count"
}

# arrivals of clk at its registers, midway between early and late as in flow/clock_figures.tcl
set arrivals {}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} { error "no arrivals of clk" }
dict for {pin corners} [dict get $latencies clk] {
  dict for {scene time} $corners { lappend arrivals [list [expr {$time * 1e12}] [get_full_name $pin]] }
}
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
proc leaf_driver {name} {
  set drv [driver [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]]
  return [expr {$drv eq "NULL" ? "-" : [[$drv getInst] getName]}]
}
puts ""
puts "clk at $count registers: quantiles of the arrival (ps)"
foreach q {0 0.001 0.01 0.5 0.99 0.999 1} {
  puts [format "  %5s %7.1f" $q [lindex $arrivals [expr {int(round($q * ($count - 1)))}] 0]]
}
foreach {title part} {earliest {0 5} latest {end-5 end}} {
  puts "$title registers"
  foreach entry [lrange $arrivals {*}$part] {
    lassign $entry time name
    puts [format "  %7.1f  %-55s <- %s" $time $name [leaf_driver $name]]
  }
}

# the path from the clock port to a register clock pin, stage by stage: arrival at each driver's output
proc clock_path {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  puts "clock path to $name"
  while {1} {
    set dbnet [$iterm getNet]
    set drv [driver $dbnet]
    if {$drv eq "NULL"} {
      puts "  from port [[lindex [$dbnet getBTerms] 0] getName]"
      return
    }
    set inst [$drv getInst]
    set box [$inst getBBox]
    set arrival [get_property [get_pins "[$inst getName]/[[$drv getMTerm] getName]"] arrival_max_rise]
    puts [format "  %7.1f ps  %-40s %-20s sinks %3d at (%.1f, %.1f)" [expr {$arrival * 1.0}] [$inst getName] \
      [[$inst getMaster] getName] [expr {[llength [$dbnet getITerms]] - 1}] [um [$box xMin]] [um [$box yMin]]]
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} { set iterm $input }
    }
    if {$iterm eq "NULL"} { error "no clock input on [$inst getName]" }
  }
}
puts ""
clock_path [lindex $arrivals end 1]
set worst_pin [lindex [lsort -real -decreasing -stride 2 -index 1 $slews] 0]
clock_path $worst_pin
