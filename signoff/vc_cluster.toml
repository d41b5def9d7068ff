include = ["signoff/vc_cluster.limits.toml", "signoff/feed_$feed.toml"]
design = "design.json"

# the bump grid meets each instance at one of two offsets half a pitch apart: run with -D feed=b for the other
[vars]
feed = "a"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vc_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vc_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin passes through its own two-stage reset synchronizer"
