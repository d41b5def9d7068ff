# openroad -exit -no_init scripts/read_views.tcl, from the project's root, with VIEW_CORNER, VIEW_LEF,
# VIEW_LIBERTY, READ_VIEWS_DIR and PLATFORM_DIR in the environment
set corner $::env(VIEW_CORNER)
set out_dir $::env(READ_VIEWS_DIR)
set design vc_cluster
set register DFFHQNx1_ASAP7_75t_R
file mkdir $out_dir

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "fail: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "CHECK read_views FAIL $::corner: [llength $::failures] failures, the first: [lindex $::failures 0]"
    exit 1
  }
  puts "CHECK read_views PASS $::corner: LEF and Liberty read, eight clusters linked, every port group within its budget"
  exit 0
}

source scripts/cluster_array.tcl

# scan chain 8 runs on ring_clk; in the functional mode the SDC gives the scan ports 500 ps against their clock
set ring_scan_bits {scan_in[8] scan_out[8]}

# ports that have no arc in the functional mode: the scan enable is held at 0 and these instruction bits are
# reserved, so the block does not read them
set no_arcs {scan_en seq_instr[191]}
for {set bit 221} {$bit <= 255} {incr bit} {
  lappend no_arcs seq_instr\[$bit\]
}

# views
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[catch {read_lef $::env(VIEW_LEF)} message]} {
  fail "LEF $::env(VIEW_LEF) does not load: $message"
  finish
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "LEF $::env(VIEW_LEF) has no macro $design"
  finish
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
if {[catch {read_liberty $::env(VIEW_LIBERTY)} message]} {
  fail "Liberty $::env(VIEW_LIBERTY) does not load: $message"
  finish
}
set library ${design}_[string tolower $corner]
if {[get_lib_cells -quiet $library/$design] eq ""} {
  fail "Liberty $::env(VIEW_LIBERTY) has no cell $library/$design"
  finish
}

# outline and pins of the abstract
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "outline %.3f x %.3f um, class %s" $width $height [$master getType]]
if {[$master getType] ne "BLOCK"} {
  fail "macro class [$master getType], not BLOCK"
}

proc edge_of {box} {
  set edges {}
  if {[$box yMax] == [$::master getHeight]} { lappend edges N }
  if {[$box xMax] == [$::master getWidth]} { lappend edges E }
  if {[$box yMin] == 0} { lappend edges S }
  if {[$box xMin] == 0} { lappend edges W }
  return $edges
}

# each bit as pin name, edge, layer and position along its edge
set pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set edges [edge_of $box]
      set along [expr {[lindex $edges 0] in {N S} ? ([$box xMin] + [$box xMax]) / 2.0 / $dbu
        : ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend shapes [list $edges [[$box getTechLayer] getName] $along]
    }
  }
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes"
    continue
  }
  dict set pins $name [lindex $shapes 0]
}

proc check_pins {label names edge layer} {
  set positions {}
  foreach name $names {
    lassign [dict get $::pins $name] edges pin_layer along
    if {$edges ne $edge || $pin_layer ne $layer} {
      fail "pin $name is on edge '$edges' in $pin_layer, expected $edge in $layer"
    }
    lappend positions $along
  }
  puts [format "pins %-9s %3d on edge %s in %s, from %.3f to %.3f um" $label [llength $names] $edge $layer \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

proc bits {port} {
  set names [lsort -dictionary [dict keys $::pins $port\\\[*\\\]]]
  if {[dict exists $::pins $port]} {
    lappend names $port
  }
  return $names
}

set grouped {}
dict for {clock entry} $clock_pins {
  lassign $entry edge layer
  if {![dict exists $pins $clock]} {
    fail "LEF has no pin $clock"
    continue
  }
  check_pins $clock $clock $edge $layer
  lappend grouped $clock
}
foreach {group edge layer clock budget ports} $groups {
  set names {}
  foreach port $ports {
    set port_bits [bits $port]
    if {![llength $port_bits]} {
      fail "LEF has no pin $port"
    }
    lappend names {*}$port_bits
  }
  check_pins $group $names $edge $layer
  lappend grouped {*}$names
}
check_pins scan_en scan_en W M6
lappend grouped scan_en
foreach name [dict keys $pins] {
  if {$name ni $grouped} {
    fail "pin $name belongs to no port group"
  }
}

# obstructions cover M1 to M7 whole; M8 and M9 hold only the supply pins
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
    lappend obstructed [$layer getName]
  } else {
    fail "obstruction on [$layer getName] does not cover the outline"
  }
}
set obstructed [lsort -unique $obstructed]
if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "obstructions on {$obstructed}, expected M1 to M7"
}
puts "obstructions on $obstructed"

# supply pins, and every IR feed point of both bump offsets on an M9 shape of its own rail
set supply {}
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "LEF has no pin $name"
    continue
  }
  set counts {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr counts $layer
      dict lappend supply $name,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "pins $name [$mterm getSigType]: $counts"
  foreach layer {M8 M9} {
    if {![dict exists $counts $layer]} {
      fail "pin $name has no shape on $layer"
    }
  }
}
foreach offset {a b} {
  set file [open signoff/feed_$offset.toml]
  set text [read $file]
  close $file
  foreach name {VDD VSS} {
    if {![regexp "sources\\.$name = \\\[(.*?)\\\]\n" $text -> points]} {
      fail "signoff/feed_$offset.toml lists no $name feed points"
      continue
    }
    set count 0
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
      incr count
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set found 0
      if {[dict exists $supply $name,$layer]} {
        foreach rect [dict get $supply $name,$layer] {
          lassign $rect x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        fail "feed point $name ($x, $y) of offset $offset is on no $layer shape of pin $name"
      }
    }
    puts "feed points $name offset $offset: $count on the pin's M9 shapes"
  }
}

set netlist $out_dir/${design}_array.v
write_array_netlist $design $register $netlist
read_verilog $netlist
if {[catch {link_design ${design}_array} message]} {
  fail "the array netlist does not link: $message"
  finish
}
set linked [llength [get_cells -quiet -filter "ref_name == $design" *]]
puts "linked ${design}_array: $linked clusters, [llength [get_cells -quiet xch_register_*]] exchange registers"
if {$linked != 8} {
  fail "$linked clusters linked, expected 8"
}

# every signal pin of the abstract is a Liberty port with arcs against its clock
foreach name [dict keys $pins] {
  if {[get_lib_pins -quiet $library/$design/$name] eq ""} {
    fail "pin $name of the LEF is not in the Liberty"
    continue
  }
  if {[dict exists $clock_pins $name] || $name in $no_arcs} continue
  set clock [expr {$name in $ring_scan_bits || [string match ring_* $name] ? "ring_clk" : "clk"}]
  if {![llength [get_timing_edges -from [get_pins cluster_0/$clock] -to [get_pins cluster_0/$name]]]} {
    fail "pin $name has no arc against $clock"
  }
}

# clock insertion of the Liberty; the top balances its own registers to the middle of it
dict for {clock entry} $clock_pins {
  lassign $entry edge layer period
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency > $out_dir/clock_latency.txt
set file [open $out_dir/clock_latency.txt]
set text [read $file]
close $file
foreach clock [dict keys $clock_pins] {
  set section [string range $text [string first "Clock $clock\n" $text] end]
  foreach transition {rise fall} {
    set pattern "$transition -> $transition\n.*?\n *(\[-0-9.\]+) +(\[-0-9.\]+) internal clock latency"
    if {[string first "Clock $clock\n" $text] < 0 || ![regexp $pattern $section -> early($transition) late($transition)]} {
      fail "no clock insertion of $clock ($transition) in the Liberty"
      finish
    }
  }
  set middle($clock) [expr {($early(rise) + $late(rise)) / 2.0}]
  puts [format "insertion %-8s %s: rise %.1f to %.1f ps, fall %.1f to %.1f ps, middle of the rise %.1f ps" \
    $clock $corner $early(rise) $late(rise) $early(fall) $late(fall) $middle($clock)]
}
set_load $output_load [all_outputs]
set_load $output_load [get_nets xch_out_*]
constrain_array [array get middle]
report_port_groups [array get middle] -to

finish
