read_db $::env(FLOW_DIR)/place.odb
source flow/timing.tcl
set block [ord::get_db_block]

# the tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the flops,
# so their clock pins leave the net now and join the register tree afterwards
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lappend srams [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable {*}$::env(CTS_ARGS) -repair_clock_nets

# the tree builder leaves a cluster of one register without a leaf buffer, on a branch net beside the next
# level's buffers, where its clock pin sees the branch's whole wire (83.9 ps of slew at TT against 60 on the
# first full pass); each such register gets a leaf buffer of its own beside it
source flow/clock_branches.tcl
buffer_lone_sinks $block [lindex $::env(CTS_BUFFERS) 0]

# a register that global placement left far from the rest of its leaf stretched that leaf's wire to 58.6 ps of
# clock-pin slew on release 1.1 (runs/clock.rst), so it moves to a nearer leaf of the same tree and depth
rehome_far_sinks $block $::env(CTS_FAR_SINK_UM)

# the register tree's level-2 nets reach leaves up to 95 um away with no buffer between, which put the link
# output registers 80 ps after the mean arrival, against 55 allowed at a port (runs/cts.rst)
repeat_far_branches $block $::env(CTS_ROOT_BUFFER) $::env(CTS_REPEAT_DISTANCE_UM)

# SRAM clock pins on the register tree
set ::clock_tree_built 1
read_constraints -placement
source flow/sram_clock.tcl
set index 0
foreach entry $srams {
  lassign $entry pin root
  hang_on_tree $block $pin $root $index [expr {[mean_clock_arrival $root] - $::env(SRAM_CLOCK_ADVANCE_PS)}]
  incr index
}
global_connect
detailed_placement
check_placement

read_constraints -placement
report_clock_skew > $::env(FLOW_DIR)/clock_tree.rpt

write_db $::env(FLOW_DIR)/clock_tree.odb
