TOOL_THREADS ?= 6

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call synth_run,LOG): the level comes from the SPE_* variables of the flow
synth_run = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1
# $(call synth_reference,TOP,OUT,SOURCES): flat reference of the RTL for equivalence
synth_reference = $(SYNTH) ref --top $(1) --threads $(TOOL_THREADS) -o $(2) $(3)

# layout
# high effort costs about half a minute more in placement repair and gained 30 ps there
PNR_EFFORT ?= high
PNR := laypnr -no_splash -exit -threads $(TOOL_THREADS) -effort $(PNR_EFFORT)
# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -log $(2) $(1) > /dev/null

# simulation
SIM := poppy sim
SIM_VERILATE := poppy verilate
# $(call sim_run,FILELIST,TOP,SEED,LOG)
sim_run = $(SIM) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# equivalence
EQCHECK := eqcheck
# $(call eqcheck_run,JOB,LOG)
eqcheck_run = $(EQCHECK) --config $(1) > $(2) 2>&1

# sign-off helper for port budgets, found beside the installed command
SIGNOFF_HOME := $(realpath $(dir $(realpath $(shell command -v signoff)))/..)
export SPE_SDC_HELPER := $(SIGNOFF_HOME)/sdc.tcl

# gate netlists from layout: specify blocks off, since the kit's timing checks turn zero-delay flops to X
SIM_NETLIST_THREADS ?= 3
# $(call sim_netlist_run,FILELIST,TOP,SEED,LOG)
sim_netlist_run = $(SIM) -nospecify --threads $(SIM_NETLIST_THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
