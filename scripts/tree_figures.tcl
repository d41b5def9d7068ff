# clock figures of a tree-stage database at SS and FF on placement estimates, as the tree stage reports them;
# usage: TREE_ODB=db TREE_OUT=file openroad -exit -no_init scripts/tree_figures.tcl, with the flow's settings
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
source flow/corners.tcl
read_constraints -placement
source flow/clock_figures.tcl
write_clock_figures $::env(TREE_OUT)
