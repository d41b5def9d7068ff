set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set scope $::env(FLAT_SCOPE)
set out_dir $::env(FLAT_RUN_DIR)
set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)
set sdc $::env(FLAT_SDC)
set design vc_cluster
set block_table $out_dir/block_slack.csv
file mkdir $out_dir
set started [clock seconds]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "fail: $message"
}

proc finish {summary} {
  if {$::scope eq "block"} {
    exit [expr {[llength $::failures] > 0}]
  }
  if {[llength $::failures]} {
    puts "CHECK flat_top FAIL $::corner $::mode: [llength $::failures] failures, the first: [lindex $::failures 0]"
    exit 1
  }
  puts "CHECK flat_top PASS $::corner $::mode: $summary"
  exit 0
}

proc took {step} {
  puts "$step: [expr {[clock seconds] - $::started}] s from the start"
}

foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {$scope eq "array" && ![file exists $block_table]} {
  fail "no block-alone table $block_table, so the block-alone session did not finish"
}
if {[llength $failures]} {
  finish ""
}

# views of the corner; sta names the command suppress_msg
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source flow/libraries.tcl
if {[catch {read_corner_liberty $corner} message]} {
  fail "the Liberty views of $corner do not load: $message"
  finish ""
}
if {[catch {read_verilog $netlist} message]} {
  fail "$netlist does not load: $message"
  finish ""
}

# drivers without parasitics, less those that drive nothing (reserved inputs, clock-tree dummy loads) and the
# nets in except; partly annotated drivers always count
proc unannotated {report except} {
  report_parasitic_annotation -report_unannotated > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text -> \
          count names partial partial_names]} {
    fail "report_parasitic_annotation gave no counts ($report)"
    return
  }
  set missing {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name ne "" && $name ni $except && [has_loads $name]} {
      lappend missing $name
    }
  }
  puts "parasitics: $count drivers without, [llength $missing] of them with loads, $partial partly annotated"
  if {[llength $missing] || $partial > 0} {
    fail "[llength $missing] driven nets without parasitics and $partial partly annotated, the first\
      [lindex [concat $missing [string trim $partial_names]] 0] ($report)"
  }
}

# a name that can't be found counts as loaded
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# worst setup and hold slack of every endpoint in a copy, by copy and by the endpoint's name in the block (ps, INF
# if unconstrained)
proc copy_slacks {} {
  set slacks {}
  foreach pin [sta::endpoints] {
    if {[regexp {^cluster_(\d+)/(.*)$} [get_full_name $pin] -> cluster endpoint]} {
      dict set slacks $cluster $endpoint [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  return $slacks
}

# arrival and required time of an endpoint's worst hold path (ps)
proc hold_times {pin} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL"} {
    return {- -}
  }
  return [list [format %.1f [sta::time_sta_ui [$path arrival]]] [format %.1f [sta::time_sta_ui [$path required]]]]
}

# the block alone, in a session of its own: each endpoint's slack on its own constraints
if {$scope eq "block"} {
  if {[catch {link_design $design} message] || [get_cells -quiet *] eq ""} {
    fail "$netlist does not link as $design: $message"
    finish ""
  }
  if {[catch {read_spef $spef} message]} {
    fail "$spef does not load: $message"
    finish ""
  }
  unannotated $out_dir/block_unannotated.txt {}
  if {[llength $failures]} {
    finish ""
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not load: $message"
    finish ""
  }
  # an ICG whose test enable is held at 1 passes no rising edge in OpenSTA, which leaves the registers behind
  # every gate untimed in shift; the enable stays free instead, as in the flow's hold repair, so that shift and
  # functional paths are both timed at the shift clock
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  puts "block alone $corner $mode: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  took "timed"

  set file [open $block_table.part w]
  puts $file "endpoint,setup,hold,hold_arrival,hold_required"
  foreach pin [sta::endpoints] {
    puts $file [join [concat [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min] \
      [hold_times $pin]] ,]
  }
  close $file
  file rename -force $block_table.part $block_table
  puts "block alone: [llength [sta::endpoints]] endpoints in $block_table"
  took "endpoints written"
  finish ""
}

# the array, each copy linked to the block's netlist
source scripts/cluster_array.tcl
set array_netlist $out_dir/${design}_array.v
write_array_netlist $design DFFHQNx1_ASAP7_75t_R $array_netlist
read_verilog $array_netlist
if {[catch {link_design ${design}_array} message]} {
  fail "the array does not link to $netlist: $message"
  finish ""
}
set linked [llength [get_cells -quiet -filter "ref_name == $design" cluster_*]]
puts "linked ${design}_array: $linked clusters, [llength [get_cells -quiet xch_register_*]] exchange registers"
if {$linked != 8} {
  fail "$linked clusters linked, expected 8"
  finish ""
}
took "linked"

# parasitics: each copy's own nets by path, then the nets that cross its edge, joined at the top
foreach cluster $clusters {
  if {[catch {read_spef -path cluster_$cluster $spef} message]} {
    fail "$spef does not load for cluster_$cluster: $message"
    finish ""
  }
}
set boundary $out_dir/boundary.spef
# the top's load on the exchange nets goes in with their parasitics, since set_load on a net makes OpenSTA drop them
if {[catch {exec python3 scripts/boundary_spef.py $array_netlist $spef $boundary --load xch_out_*=$output_load} \
       message]} {
  fail "no boundary parasitics: $message"
  finish ""
}
puts $message
read_spef $boundary
took "parasitics read"
# network_clk is the top's own net to its registers, as ideal as in the Liberty read-back
unannotated $out_dir/unannotated.txt network_clk
if {[llength $failures]} {
  finish ""
}
took "annotation checked"

# the block's clocks, case analysis, derates and exceptions for the mode; its port delays, drivers and loads give
# way to the top's budgets, exceptions on pins or cells are set in every copy, and any other command fails the
# check rather than being left out
namespace eval block_sdc {
  variable prefix ""
  variable shared {}
  foreach {name width direction connection} $::cluster_ports {
    if {$connection eq "shared"} {
      lappend shared $name
    }
  }

  proc get_ports {args} {
    variable shared
    foreach argument $args {
      if {[string match -* $argument]} continue
      foreach pattern $argument {
        if {$pattern ni $shared} {
          error "port $pattern is the cluster's own, not one that the top shares"
        }
      }
    }
    return [::get_ports {*}$args]
  }

  proc prefixed {command arguments} {
    variable prefix
    set result {}
    set value 0
    foreach argument $arguments {
      if {$value || [string match -* $argument]} {
        lappend result $argument
        set value [expr {$argument in {-filter -of_objects}}]
        continue
      }
      lappend result [lmap pattern $argument {string cat $prefix $pattern}]
    }
    return [$command {*}$result]
  }
  proc get_pins {args} { return [prefixed ::get_pins $args] }
  proc get_cells {args} { return [prefixed ::get_cells $args] }
  proc get_nets {args} { return [prefixed ::get_nets $args] }
}

set file [open $sdc]
set lines [split [read $file] \n]
close $file
set command ""
set line_number 0
foreach line $lines {
  incr line_number
  if {$command eq ""} {
    set first_line $line_number
  }
  append command $line \n
  if {![info complete $command]} continue
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} continue
  set name [lindex [regexp -inline {^\S+} $text] 0]
  switch $name {
    source - set - set_driving_cell - set_load - set_input_delay - set_output_delay - set_input_transition {
      continue
    }
    create_clock - set_clock_uncertainty - set_case_analysis - set_timing_derate - set_clock_groups {
      set copies {""}
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_disable_timing {
      set copies {""}
      if {[regexp {get_(pins|cells|nets)} $text]} {
        set copies [lmap cluster $clusters {string cat cluster_$cluster /}]
      }
    }
    default {
      fail "$sdc line $first_line: $name has no counterpart at the top"
      continue
    }
  }
  foreach copy $copies {
    set block_sdc::prefix $copy
    if {[catch {namespace eval block_sdc $text} message]} {
      fail "$sdc line $first_line does not apply at the top: $message"
      break
    }
  }
}
# as for the block alone
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [get_clocks {clk ring_clk}]
if {[llength $failures]} {
  finish ""
}

# the balanced registers of the top sit at the middle of cluster 0's clock arrival, as they did at the middle of
# the Liberty's insertion
set middle {}
foreach clock {clk ring_clk} {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[string match cluster_0/* [get_full_name $pin]]} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $early]} {
    fail "no register of cluster_0 on $clock"
    finish ""
  }
  set first [tcl::mathfunc::min {*}$early]
  set last [tcl::mathfunc::max {*}$late]
  dict set middle $clock [expr {($first + $last) / 2.0}]
  puts [format "arrival %-8s %s %s: rise %.1f to %.1f ps at %d registers of cluster_0, middle %.1f ps" $clock \
    $corner $mode $first $last [llength $early] [dict get $middle $clock]]
}
set_load $output_load [all_outputs]
constrain_array $middle

# the scan enable, free in shift, has 4 ns against clk there (doc/interface.rst, Ports); the read-back holds it at 0
set enable_budget 4000
if {$mode eq "shift"} {
  set_input_delay -clock clk -max [expr {[dict get $middle clk] + $enable_budget}] [get_ports scan_en]
  set_input_delay -clock clk -min [dict get $middle clk] [get_ports scan_en]
}
took "constrained"

# port groups in the read-back's format
report_port_groups $middle -through
if {$mode eq "shift"} {
  set allowed [expr {[get_property [get_clocks clk] period] - $setup_uncertainty - $enable_budget}]
  judge scan enable $enable_budget $allowed [worst max -from [get_ports scan_en]]
  inform scan "hold en" [worst min -from [get_ports scan_en]]
}
took "port groups"

# every endpoint of every copy against the block alone
set alone {}
set file [open $block_table]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] endpoint setup hold arrival required
  dict set alone $endpoint [list $setup $hold $arrival $required]
}
close $file

set setup_changes {}
set hold_changes {}
set losses {}
set worst_setup {}
set worst_hold {}
set one_side 0
set copies [copy_slacks]
foreach cluster $clusters {
  set flat [expr {[dict exists $copies $cluster] ? [dict get $copies $cluster] : {}}]
  set table $out_dir/cluster_$cluster.csv
  set file [open $table w]
  puts $file "endpoint,alone_setup,flat_setup,alone_hold,flat_hold"
  set unmatched 0
  dict for {endpoint times} $alone {
    lassign $times alone_setup alone_hold
    # the block's output ports end at the top's ports and registers, which the port groups time
    if {![dict exists $flat $endpoint]} {
      if {[string first / $endpoint] >= 0} {
        incr unmatched
      }
      continue
    }
    lassign [dict get $flat $endpoint] flat_setup flat_hold
    puts $file "$endpoint,$alone_setup,$flat_setup,$alone_hold,$flat_hold"
    incr one_side [expr {($alone_setup eq "INF") != ($flat_setup eq "INF")
      || ($alone_hold eq "INF") != ($flat_hold eq "INF")}]
    if {$flat_setup ne "INF"} {
      if {$worst_setup eq "" || $flat_setup < [lindex $worst_setup 0]} {
        set worst_setup [list $flat_setup cluster_$cluster/$endpoint]
      }
      if {$alone_setup ne "INF"} {
        lappend setup_changes [expr {$flat_setup - $alone_setup}]
      }
    }
    if {$flat_hold ne "INF"} {
      if {$worst_hold eq "" || $flat_hold < [lindex $worst_hold 0]} {
        set worst_hold [list $flat_hold cluster_$cluster/$endpoint]
      }
      if {$alone_hold ne "INF"} {
        lappend hold_changes [expr {$flat_hold - $alone_hold}]
        lappend losses [list [expr {$flat_hold - $alone_hold}] $cluster $endpoint]
      }
    }
  }
  close $file
  if {$unmatched} {
    fail "cluster_$cluster lacks $unmatched endpoints of the block alone"
  }
  puts "cluster_$cluster: [dict size $flat] endpoints, table $table"
}
puts "endpoints timed alone or flat but not both: $one_side"
took "endpoint tables"

proc distribution {label changes} {
  if {![llength $changes]} {
    fail "no endpoint has $label slack both alone and flat"
    return
  }
  set sorted [lmap change [lsort -real $changes] {expr {abs($change) < 0.05 ? 0.0 : $change}}]
  set count [llength $sorted]
  set moved [llength [lsearch -all -exact -not $sorted 0.0]]
  puts [format "flat minus alone, %-5s over %6d endpoints: worst %7.1f, 1st percentile %7.1f, median %6.1f, best %7.1f\
    ps, %d endpoints moved" $label $count [lindex $sorted 0] [lindex $sorted [expr {int(0.01 * ($count - 1))}]] \
    [lindex $sorted [expr {($count - 1) / 2}]] [lindex $sorted end] $moved]
}
distribution setup $setup_changes
distribution hold $hold_changes

# where hold is lost: the flat path's arrival and required time against the block alone's
set paths $out_dir/hold_losses.rpt
file delete $paths
puts [format "%-62s %7s %7s %7s  %-17s %-17s  %s" "hold loss, endpoint" alone flat loss "arrival al/flat" \
  "required al/flat" "flat startpoint"]
foreach loss [lrange [lsort -real -index 0 $losses] 0 9] {
  lassign $loss change cluster endpoint
  lassign [dict get $alone $endpoint] alone_setup alone_hold alone_arrival alone_required
  set pin [get_pins cluster_$cluster/$endpoint]
  lassign [hold_times $pin] flat_arrival flat_required
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  set loss [expr {abs($change) < 0.05 ? 0.0 : -$change}]
  puts [format "%-62s %7.1f %7.1f %7.1f  %7s/%-9s %7s/%-9s  %s" cluster_$cluster/$endpoint $alone_hold \
    [get_property $path slack] $loss $alone_arrival $flat_arrival $alone_required $flat_required \
    [get_full_name [get_property $path startpoint]]]
  report_checks -to $pin -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
}
took "hold losses"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst internal setup %.1f ps at %s, hold %.1f ps at %s" {*}$worst_setup {*}$worst_hold]
puts [format "worst of the flat top %s %s: setup %.1f ps, hold %.1f ps" $corner $mode $setup $hold]
if {$setup < 0} {
  fail [format "setup misses by %.1f ps in the flat top" [expr {-$setup}]]
}
if {$hold < 0} {
  fail [format "hold misses by %.1f ps in the flat top" [expr {-$hold}]]
}
took "done"
finish [format "eight copies linked and annotated, worst setup %.1f ps, worst hold %.1f ps, every port group within its\
  budget" $setup $hold]
