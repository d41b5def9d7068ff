read_db $::env(FLOW_DIR)/eco.odb
source flow/drc_tiling.tcl
set block [ord::get_db_block]

# the checker keeps the router's view of the held nets as special wires, so in the routing session it missed a
# short between two of them that this fresh read of eco.odb shows
set stream [open $::env(FLOW_DIR)/eco_nets.txt]
set names [split [read -nonewline $stream] \n]
close $stream
if {[llength $names] == 0} {
  puts "ECO: no net was routed again, so none is checked"
  exit
}

# 5 um round the routed nets' cells
set xs {}
set ys {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: eco_nets.txt names $name, which eco.odb does not hold"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "ECO: check of $box (dbu)"

set agreed [drc_tiling ECO $::env(FLOW_DIR)/eco_check_drc $box]
if {[llength $agreed] > 0} {
  error "ECO check left [llength $agreed] DRC markers round the changed nets (eco_check_drc.rpt)"
}
