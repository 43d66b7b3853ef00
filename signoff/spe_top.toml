include = ["signoff/spe_top.limits.toml", "signoff/spe_top.power.toml"]
design = "designs/spe_top.json"

[files]
synth = "build/spe_top/synth/spe_top.v"
def = "build/spe_top/dpl/spe_top.def"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "spe_scatter"
lef = "build/spe_scatter/views/spe_scatter.lef"
lib = { slow = "build/spe_scatter/views/spe_scatter_slow.lib", typical = "build/spe_scatter/views/spe_scatter_typical.lib", fast = "build/spe_scatter/views/spe_scatter_fast.lib" }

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
