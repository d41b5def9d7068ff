# the top of eight clusters that scripts/read_views.tcl and scripts/flat_top.tcl both link, with its port budgets
# and the table of port groups; the sourcing script defines fail

# port groups of doc/interface.rst: edge, pin layer, clock, budget outside the block (ps) and ports
set groups {
  north N M5 clk 500 {rst_n seq_instr seq_imm seq_stall seq_stall_req}
  east E M4 clk 722 {xch_in xch_out}
  south S M5 clk 444 {link_in_data link_in_stream link_in_valid link_in_ready link_out_data link_out_stream
    link_out_valid link_out_ready}
  west W M6 ring_clk 4000 {ring_rst_n ring_in_valid ring_in_op ring_in_cluster ring_in_addr ring_in_data
    ring_out_valid ring_out_op ring_out_cluster ring_out_addr ring_out_data}
  scan W M6 clk 500 {scan_in scan_out}
}
set clock_pins {clk {N M5 1111} ring_clk {W M6 10000}}
set setup_uncertainty 33
set hold_uncertainty 8
set output_load 10

# netlist of the array in doc/integration.rst: eight clusters numbered in ring order
set clusters {0 1 2 3 4 5 6 7}

# ports of one cluster: name, width, direction and how the array connects it
set cluster_ports {
  clk 1 input shared
  rst_n 1 input shared
  seq_instr 256 input shared
  seq_imm 32 input shared
  seq_stall 1 input shared
  seq_stall_req 1 output own
  xch_in 32 input partner
  xch_out 32 output partner
  link_in_data 64 input own
  link_in_stream 1 input own
  link_in_valid 1 input own
  link_in_ready 2 output own
  link_out_data 64 output own
  link_out_stream 1 output own
  link_out_valid 1 output own
  link_out_ready 1 input own
  ring_clk 1 input shared
  ring_rst_n 1 input shared
  ring_in_valid 1 input ring
  ring_in_op 2 input ring
  ring_in_cluster 3 input ring
  ring_in_addr 4 input ring
  ring_in_data 32 input ring
  ring_out_valid 1 output ring
  ring_out_op 2 output ring
  ring_out_cluster 3 output ring
  ring_out_addr 4 output ring
  ring_out_data 32 output ring
  scan_en 1 input shared
  scan_in 9 input own
  scan_out 9 output own
}

proc bus_range {width} {
  return [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
}

# the ring enters cluster 0 and leaves cluster 7; the exchange pairs are 2k and 2k+1
proc net_of {name direction connection cluster} {
  switch $connection {
    shared { return $name }
    own { return ${name}_$cluster }
    partner { return ${name}_$cluster }
    ring {
      if {$direction eq "input"} {
        return [expr {$cluster == 0 ? $name : "ring_out_[string range $name 8 end]_[expr {$cluster - 1}]"}]
      }
      return [expr {$cluster == 7 ? $name : "${name}_$cluster"}]
    }
  }
}

proc write_array_netlist {design register netlist} {
  set top_ports {}
  set declarations {}
  foreach {name width direction connection} $::cluster_ports {
    set nets {}
    foreach cluster $::clusters {
      lappend nets [net_of $name $direction $connection $cluster]
    }
    foreach net [lsort -unique $nets] {
      if {$connection eq "partner"} {
        lappend declarations "  wire [bus_range $width]$net;"
        continue
      }
      if {$connection eq "ring" && [string match *_\[0-9\] $net]} {
        if {$direction eq "output"} {
          lappend declarations "  wire [bus_range $width]$net;"
        }
        continue
      }
      lappend top_ports $net
      lappend declarations "  $direction [bus_range $width]$net;"
    }
  }

  # the exchange registers hang on a branch of the top's tree of their own
  lappend top_ports network_clk
  lappend declarations "  input network_clk;"
  set text "module ${design}_array ([join $top_ports {, }]);\n[join $declarations \n]\n"
  foreach cluster $::clusters {
    set connections {}
    foreach {name width direction connection} $::cluster_ports {
      lappend connections ".$name\([net_of $name $direction $connection $cluster]\)"
    }
    append text "  $design cluster_$cluster ([join $connections {, }]);\n"
  }

  # the register inverts, which changes no timing
  foreach cluster $::clusters {
    set partner [expr {$cluster ^ 1}]
    for {set bit 0} {$bit < 32} {incr bit} {
      append text "  $register xch_register_${cluster}_$bit (.CLK(network_clk), .D(xch_out_$cluster\[$bit\]),\
        .QN(xch_in_$partner\[$bit\]));\n"
    }
  }
  append text "endmodule\n"
  set file [open $netlist w]
  puts -nonewline $file $text
  close $file
}

# network_clk and the port budgets, against the middle of the clusters' clock arrival (ps) for clk and ring_clk;
# at the top ports an input arrives the budget after the balanced registers, and an output is taken by them the
# budget before the next edge. The caller sets the output loads.
proc constrain_array {middle} {
  create_clock -name network_clk -period [get_property [get_clocks clk] period] [get_ports network_clk]
  set_clock_uncertainty -setup $::setup_uncertainty [get_clocks network_clk]
  set_clock_uncertainty -hold $::hold_uncertainty [get_clocks network_clk]
  set_propagated_clock [get_clocks network_clk]
  set_clock_latency -source [dict get $middle clk] [get_clocks network_clk]

  foreach {group edge layer clock budget port_names} $::groups {
    set ::group_inputs($group) {}
    set ::group_outputs($group) {}
    foreach {name width direction connection} $::cluster_ports {
      if {$name ni $port_names || $connection eq "partner"} continue
      foreach top [lsort -unique [lmap cluster $::clusters {net_of $name $direction $connection $cluster}]] {
        if {[string match *_\[0-9\] $top] && $connection eq "ring"} continue
        foreach port [get_ports $top] {
          set port_clock [expr {[regexp {^scan_(in|out)_\d\[8\]$} [get_full_name $port]] ? "ring_clk" : $clock}]
          set offset [dict get $middle $port_clock]
          if {$direction eq "input"} {
            set_input_delay -clock $port_clock -max [expr {$offset + $budget}] $port
            set_input_delay -clock $port_clock -min $offset $port
            lappend ::group_inputs($group) $port
          } else {
            set_output_delay -clock $port_clock -max [expr {$budget - $offset}] $port
            set_output_delay -clock $port_clock -min [expr {-$offset}] $port
            lappend ::group_outputs($group) $port
          }
        }
      }
    }
  }
}

# worst path of a set: slack, data arrival and required time (ps), start, end, and the arrival at the pin after
# the startpoint, where the path leaves an exchange register
proc worst {delay args} {
  set found {}
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set points [get_property $path points]
      set found [list $slack [sta::time_sta_ui [$path data_arrival_time]] \
        [sta::time_sta_ui [$path data_required_time]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [[lindex $points 1] arrival]]]
    }
  }
  if {$found eq ""} {
    fail "no path [join $args]"
  }
  return $found
}

proc report_line {group side budget allowed inside margin start end} {
  puts [format "%-6s %-6s %-8s %7s %8s %8s %8.1f  %s -> %s" $::corner $group $side $budget $allowed $inside \
    $margin $start $end]
  lappend ::reported [list $group $side $margin]
}

# setup against the budget fails the check; hold and the array's inner paths are reported
proc judge {group side budget allowed found} {
  if {$found eq ""} return
  lassign $found slack arrival required start end
  report_line $group $side $budget [format %.0f $allowed] [format %.1f [expr {$allowed - $slack}]] $slack $start $end
  if {$slack < 0} {
    fail "$group $side: $start -> $end is [format %.1f [expr {-$slack}]] ps over the budget of $budget ps"
  }
}

proc inform {group side found} {
  if {$found eq ""} return
  lassign $found slack arrival required start end
  report_line $group $side - - - $slack $start $end
}

# every port group against its budget, then the ring hop; hop_option names the next cluster's ring inputs as
# endpoints (-to) or, where the cluster is a netlist, as pins passed (-through)
proc report_port_groups {middle hop_option} {
  set ::reported {}
  puts [format "%-6s %-6s %-8s %7s %8s %8s %8s  %s" corner group side budget allowed inside margin "worst path"]
  foreach {group edge layer clock budget port_names} $::groups {
    set period [get_property [get_clocks $clock] period]
    set allowed [expr {$period - $::setup_uncertainty - $budget}]
    if {$group eq "east"} {
      # outputs as the data arrival at the register, inputs as the setup required at the partner's pin, which
      # for a netlist is the path's time from the register's output on to its end
      lassign [worst max -to [get_pins xch_register_*/D]] slack arrival required start end
      judge $group output $budget $allowed [list [expr {$allowed - ($arrival - [dict get $middle $clock])}] - - \
        $start $end]
      lassign [worst max -from [get_pins xch_register_*/CLK]] slack arrival required start end launched
      set setup [expr {$period - $::setup_uncertainty - $required + ($arrival - $launched)}]
      judge $group input $budget $allowed [list [expr {$allowed - ($setup + [dict get $middle $clock])}] - - \
        $start $end]
      inform $group "reg D" [worst max -to [get_pins xch_register_*/D]]
      inform $group "reg Q" [worst max -from [get_pins xch_register_*/CLK]]
      inform $group "hold D" [worst min -to [get_pins xch_register_*/D]]
      inform $group "hold Q" [worst min -from [get_pins xch_register_*/CLK]]
      continue
    }
    if {[llength $::group_inputs($group)]} {
      judge $group input $budget $allowed [worst max -from $::group_inputs($group)]
      inform $group "hold in" [worst min -from $::group_inputs($group)]
    }
    if {[llength $::group_outputs($group)]} {
      judge $group output $budget $allowed [worst max -to $::group_outputs($group)]
      inform $group "hold out" [worst min -to $::group_outputs($group)]
    }
  }

  # the ring between clusters: one cluster's output straight into the next one's input
  set hops [get_pins -quiet cluster_1/ring_in_*]
  inform ring hop [worst max $hop_option $hops]
  inform ring "hold hop" [worst min $hop_option $hops]
}
