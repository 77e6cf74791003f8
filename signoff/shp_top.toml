include = ["signoff/shp_top.limits.toml", "signoff/shp_top.power.toml"]
design = "designs/shp_top.json"

[files]
synth = "build/shp_top/synth.v"
def = "build/shp_top/final.def"
gds = "build/shp_top/shp_top.gds"

# the power virus run with ring_clk at its signed-off 10 ns, so that configuration takes longer than the default watchdog
[power]
workload = "+test=virus +ring_ns=10 +max_cycles=200000"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/shp_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/shp_top.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/shp_top.mbist.sdc"]

[[macro]]
name = "shp_pipe"
lef = "build/shp_pipe/shp_pipe.lef"
gds = "build/shp_pipe/shp_pipe.gds"
lib = { slow = "build/shp_pipe/shp_pipe_ss.lib", typical = "build/shp_pipe/shp_pipe_tt.lib", fast = "build/shp_pipe/shp_pipe_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# ring node handshake of the top's own node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.u_node.request_q*", "u_ring_ctrl.u_node.ack_q*"]
reason = "request and acknowledge levels between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_node.write_q*", "u_ring_ctrl.u_node.addr_q*", "u_ring_ctrl.u_node.data_q*",
        "u_ring_ctrl.u_node.held_error*", "u_ring_ctrl.u_node.held_rdata*"]
reason = "held steady while the request or the acknowledge level is high"

# resets enter at the top through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous board resets, asserted and released through reset_sync"
