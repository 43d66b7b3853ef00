include = "signoff/spe_scatter.limits.toml"
design = "designs/spe_scatter.json"
# the clock audit of 107,000 cells runs past the default time-out
patience = 3

# the level's build folder; a private build is judged with -D build=FOLDER
[vars]
build = "build/spe_scatter"
handoff = "build/handoff/spe_scatter"

# the committed views against the hand-off's, which make refresh-views copies into views/
[[rebuilt]]
committed = "views/spe_scatter.lef"
built = "$handoff/spe_scatter.lef"

[[rebuilt]]
committed = "views/spe_scatter_slow.lib"
built = "$handoff/spe_scatter_slow.lib"

[[rebuilt]]
committed = "views/spe_scatter_typical.lib"
built = "$handoff/spe_scatter_typical.lib"

[[rebuilt]]
committed = "views/spe_scatter_fast.lib"
built = "$handoff/spe_scatter_fast.lib"

[files]
synth = "$build/synth/spe_scatter.v"
def = "$build/final/spe_scatter.def"
gds = "$build/gds/spe_scatter.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/spe_scatter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spe_scatter_shift.sdc"]

# inputs come from top registers over up to 300 um of buffered wire; outputs feed the merge and credit registers
[[timing.port]]
name = "*"
input_ns = [0.030, 0.380]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"
