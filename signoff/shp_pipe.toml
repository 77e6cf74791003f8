include = ["signoff/shp_pipe.limits.toml", "signoff/shp_pipe.power.toml"]
design = "designs/shp_pipe.json"

[files]
synth = "build/shp_pipe/synth.v"
def = "build/shp_pipe/final.def"
gds = "build/shp_pipe/shp_pipe.gds"

# the power virus run with ring_clk at its signed-off 10 ns, so that configuration takes longer than the default watchdog
[power]
workload = "+test=virus +ring_ns=10 +max_cycles=200000"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/shp_pipe.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/shp_pipe.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/shp_pipe.mbist.sdc"]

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

# ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_node.request_q*", "u_ring_node.u_node.ack_q*"]
reason = "request and acknowledge levels between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_node.write_q*", "u_ring_node.u_node.addr_q*", "u_ring_node.u_node.data_q*",
        "u_ring_node.u_node.held_error*", "u_ring_node.u_node.held_rdata*"]
reason = "held steady while the request or the acknowledge level is high"

# port budgets, from the top's budgets and the spine
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "rel_*"
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.395]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "chg_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "ovl_*"
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# resets, scan and test: half the period of their clock
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[allow]]
what = "constant_output"
names = ["rel_data[101]", "rel_data[102]", "rel_data[103]", "rel_data[104]", "rel_data[105]", "rel_data[106]",
         "rel_data[107]", "rel_data[108]", "rel_data[109]", "rel_data[110]", "rel_data[111]", "rel_data[112]",
         "rel_data[113]", "rel_data[114]", "rel_data[115]", "rel_data[116]", "rel_data[117]", "rel_data[118]",
         "rel_data[119]", "rel_data[120]", "rel_data[121]", "rel_data[122]", "rel_data[123]", "rel_data[124]",
         "rel_data[125]", "rel_data[126]", "rel_data[127]"]
reason = "bits 127:101 of a release are zero by the interface"

[[allow]]
what = "unread_input"
names = ["desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]",
         "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]",
         "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]",
         "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]",
         "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "bits 127:99 of a descriptor are reserved by the interface and ignored"
