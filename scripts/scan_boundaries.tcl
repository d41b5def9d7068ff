# hold slack at each scan input before repair, by whether the link stays behind one clock gate or crosses to
# another, with the clock arrivals of both flops at FF; usage: CHECK_ODB=db CHECK_CHAINS=listing
# CHECK_OUT=file openroad -exit -no_init scripts/scan_boundaries.tcl, with the flow's settings in the environment
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
source flow/corners.tcl
read_constraints -placement
unset_case_analysis [get_ports scan_en]
set margin $::env(HOLD_MARGIN_PS)

source scripts/clock_gate.tcl
read_clock_gates $::env(CHECK_ODB)

proc fast_arrival {name} {
  set vertex [lindex [[get_pins $name/CLK] vertices] 0]
  foreach {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    foreach {corner time} $corners {
      if {$corner eq "ff"} {
        return [sta::time_sta_ui $time]
      }
    }
  }
  error "no FF clock arrival at $name/CLK"
}

# chain listings: a header line per chain, then its flops in order
set block [ord::get_db_block]
set chains {}
set listing [open $::env(CHECK_CHAINS)]
foreach line [split [read $listing] \n] {
  if {[regexp {^chain (\d+) } $line -> index]} {
    dict set chains $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $index $name
  } elseif {$line ne ""} {
    error "cannot read '$line' in $::env(CHECK_CHAINS)"
  }
}
close $listing
if {[dict size $chains] == 0} {
  error "no chains in $::env(CHECK_CHAINS)"
}

set out [open $::env(CHECK_OUT) w]
puts $out "chain position kind launch_gate capture_gate launch_ff_ps capture_ff_ps hold_ps"
foreach kind {within boundary} {
  dict set links $kind 0
  dict set short $kind 0
}
dict for {index names} $chains {
  set previous ""
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set gate [clock_gate $inst]
    if {$previous ne ""} {
      set kind [expr {$gate eq $previous_gate ? "within" : "boundary"}]
      set slack [get_property [get_pins $name/SI] slack_min]
      dict incr links $kind
      if {$slack < $margin} {
        dict incr short $kind
      }
      if {$kind eq "boundary" || $slack < $margin} {
        puts $out [format "%s %d %s %s %s %.1f %.1f %.1f" $index $position $kind $previous_gate \
          $gate [fast_arrival $previous] [fast_arrival $name] $slack]
      }
    }
    set previous $name
    set previous_gate $gate
    incr position
  }
}
close $out
foreach kind {within boundary} {
  puts "scan links $kind gates: [dict get $links $kind], under the hold margin of $margin ps: [dict get $short $kind]"
}
