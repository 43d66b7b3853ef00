include = ["signoff/spe_top.limits.toml", "signoff/spe_top.power.toml"]
design = "designs/spe_top.json"

# the level's and the partition's build folders; a private build is judged with -D build=FOLDER -D partition=FOLDER
[vars]
build = "build/spe_top"
partition = "build/spe_scatter"
partition_report = "build/signoff/spe_scatter.full/report.json"
handoff = "build/handoff/spe_top"

# the committed views against the hand-off's, which make refresh-views copies into views/
[[rebuilt]]
committed = "views/spe_top.lef"
built = "$handoff/spe_top.lef"

[[rebuilt]]
committed = "views/spe_top_slow.lib"
built = "$handoff/spe_top_slow.lib"

[[rebuilt]]
committed = "views/spe_top_typical.lib"
built = "$handoff/spe_top_typical.lib"

[[rebuilt]]
committed = "views/spe_top_fast.lib"
built = "$handoff/spe_top_fast.lib"

[[rebuilt]]
committed = "views/spe_top_pins.csv"
built = "$handoff/spe_top_pins.csv"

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
# the partition's whole run, which make signoff writes before the top's
report = "$partition_report"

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

# ports that the interface specification (AXI4 and AHB-Lite ports) fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wlast"]
reason = "every write is one 64-byte beat at a line-aligned address: AWLEN 0, AWSIZE 6, AWBURST INCR, WLAST high, AWADDR[5:0] zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "m_axi_bid"]
reason = "haddr[31:16], hburst and hprot are ignored and bid is not used; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# crossings between hclk and core_clk (plan, Template crossing and Clocks): request, acknowledge and the core
# flag pass two-flop synchronizers; the data that they qualify is held while it crosses
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_q", "u_host_port.acknowledge_q", "u_host_port.alive_q"]
reason = "request and acknowledge of the template and read handshake, and the flag that the core domain is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.g_word[*].word_data_q", "u_ahb_slave.address_q", "u_ahb_slave.commit_q"]
reason = "the staging register, address and kind of request are held from the request's rise until the acknowledge returns; the core side takes them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.read_data_q"]
reason = "read data is held while the acknowledge is high; the AHB side takes it only when its synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.chain"]
reason = "the fabric reset passes a five-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.chain"]
reason = "the core reset passes a four-stage synchronizer"

# core_rst_n also reaches the registers that take the synchronizer's taps through the scan bypass, which test_mode = 0
# closes in this mode; the path is structural only
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
reason = "besides its synchronizer, the core reset reaches registers only through the test_mode bypass of the synchronizer wrapper, which the mode's case analysis holds closed but the gate that maps it does not cut"
