include = ["signoff/spe_top.limits.toml", "signoff/spe_top.power.toml"]
design = "designs/spe_top.json"

# the level's and the partition's build folders; a private build is judged with -D build=FOLDER -D partition=FOLDER
[vars]
build = "build/spe_top"
partition = "build/spe_scatter"

[files]
synth = "$build/synth/spe_top.v"
def = "$build/final/spe_top.def"
gds = "$build/gds/spe_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "spe_scatter"
lef = "$partition/views/spe_scatter.lef"
lib = { slow = "$partition/views/spe_scatter_slow.lib", typical = "$partition/views/spe_scatter_typical.lib", fast = "$partition/views/spe_scatter_fast.lib" }
gds = "$partition/gds/spe_scatter.gds"

[[mode]]
name = "func"
sdc = ["constraints/spe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spe_top_shift.sdc"]

# every port is driven by a 4x buffer and loads 10 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports carry nothing in func, so they get only a token 10 ps there; shift gives them 1 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# functional budgets also hold in shift
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"
