include = "signoff/bvh.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/synth/synth.v"
odb = "build/final/bvh_emitter.odb"
gds = "build/final/bvh_emitter.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bvh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvh.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# POWER
[power]
workload = "test=workload"

# PORT DRIVERS, LOADS AND THE SHIFT MODE
# The locked budgets bind in func; these entries add the drivers and loads of
# the SDC and give the same budgets in shift.
[[timing.port]]
name = "bn_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports carry no data in func and take half a core period there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx8_ASAP7_75t_R"

# CLOCK-DOMAIN CROSSINGS
# The schemes of doc/clocking.rst, "Crossings".
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "each reset pin passes a two-stage synchronizer in the domain that it resets and is used there as a synchronous reset, asserted and released on that clock's edges"

[[crossing]]
scheme = "synchroniser"
from = ["ring_enable", "g_status_sync[*].u_request_sync.data", "g_status_sync[*].u_acknowledge_sync.data"]
reason = "the enable level and the status request and acknowledge levels each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["node_base", "first_index"]
reason = "an update writes them only while enable is 0, and a ring reset clears them at its third cfg_clk edge, long after the clk copy of the ring reset has held the core's view of enable at 0 from the second clk edge after the pin falls; the core loads them on config_load, the clk edge after it acts on a view of enable at 1, at least three clk edges after the enable synchronizer's first stage takes the new level"

[[crossing]]
scheme = "qualified"
from = ["nodes_snapshot", "status_snapshot"]
reason = "the core's snapshot holds still from its acknowledge until the next request; the ring loads its copy when the synchronized acknowledge equals its request"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos"]
reason = "fixed write attributes (doc/interface.rst): ID 0, size 6 (64 bytes), INCR bursts, lock 0, cache 0011, prot 000, QoS 0"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every write starts on a 64-byte line, so address bits 5:0 are 0 (doc/interface.rst)"

[[allow]]
what = "constant_output"
names = ["axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "a burst is two beats, or one for a half node at a 4 KB boundary, so AWLEN is 1 or 0 (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "the response ID is ignored: every write uses ID 0 (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["bn_data[232]", "bn_data[233]", "bn_data[234]", "bn_data[235]", "bn_data[236]", "bn_data[237]", "bn_data[238]", "bn_data[239]", "bn_data[240]", "bn_data[241]", "bn_data[242]", "bn_data[243]", "bn_data[244]", "bn_data[245]", "bn_data[246]", "bn_data[247]", "bn_data[248]", "bn_data[249]", "bn_data[250]", "bn_data[251]", "bn_data[252]", "bn_data[253]", "bn_data[254]", "bn_data[255]"]
reason = "the link carries zero in record bits 255:232 and the emitter ignores them; the node buffer stores the surface area there (doc/specification.rst)"
