include = ["signoff/vc_cluster.limits.toml", "signoff/feed_$feed.toml", "signoff/vc_cluster_common.toml"]
name = "vc_cluster_eco1"
design = "build/eco1/design.json"

# the bump grid meets each instance at one of two offsets half a pitch apart: run with -D feed=b for the other
[vars]
feed = "a"

# release 1.3: the saturating stall counter, made in metal on release 1.2's final database (eco/eco.mk)
[files]
synth = "build/eco1/synth/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on spare cells; the ECO routes on M2 to M4 against every other wire held, and its nets had no wire above M4 (runs/eco1.rst)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# hand-off views of release 1.3, committed by make commit-eco-views and rebuilt from the ECO's database
[[rebuilt]]
committed = "views/eco1/vc_cluster.lef"
built = "build/eco1/views/vc_cluster.lef"

[[rebuilt]]
committed = "views/eco1/vc_cluster_*.lib"
built = "build/eco1/views/vc_cluster_*.lib"
