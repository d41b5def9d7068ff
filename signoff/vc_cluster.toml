include = ["signoff/vc_cluster.limits.toml", "signoff/feed_$feed.toml", "signoff/vc_cluster_common.toml"]
design = "design.json"

# the bump grid meets each instance at one of two offsets half a pitch apart: run with -D feed=b for the other
[vars]
feed = "a"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# hand-off views, committed by make commit-views and rebuilt by make views from the final database
[[rebuilt]]
committed = "views/vc_cluster.lef"
built = "build/views/vc_cluster.lef"

[[rebuilt]]
committed = "views/vc_cluster_*.lib"
built = "build/views/vc_cluster_*.lib"
