# modes, macros, scan, crossings and waivers of the block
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

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ring_ack_reg", "u_ring_node.ring_req_reg"]
reason = "request and acknowledge of the ring's four-phase handshake, each through its own two-stage vc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_addr[*]_reg", "u_ring_node.ring_we_reg", "u_ring_node.ring_wdata[*]_reg"]
to = ["u_config.desc_addr[*]_reg", "u_config.command_we_reg", "u_config.command_data[*]_reg"]
reason = "held from one ring cycle before the request rises until the request falls, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.ring_rdata[*]_reg"]
to = ["u_ring_node.ring_out_data[*]_reg"]
reason = "snapshot held from before the acknowledge rises until a new request, and taken on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["seq_instr[191]", "seq_instr[221]", "seq_instr[222]", "seq_instr[223]", "seq_instr[224]", "seq_instr[225]", "seq_instr[226]", "seq_instr[227]", "seq_instr[228]", "seq_instr[229]", "seq_instr[230]", "seq_instr[231]", "seq_instr[232]", "seq_instr[233]", "seq_instr[234]", "seq_instr[235]", "seq_instr[236]", "seq_instr[237]", "seq_instr[238]", "seq_instr[239]", "seq_instr[240]", "seq_instr[241]", "seq_instr[242]", "seq_instr[243]", "seq_instr[244]", "seq_instr[245]", "seq_instr[246]", "seq_instr[247]", "seq_instr[248]", "seq_instr[249]", "seq_instr[250]", "seq_instr[251]", "seq_instr[252]", "seq_instr[253]", "seq_instr[254]", "seq_instr[255]"]
reason = "reserved bits of the instruction word, which the specification says are ignored"
