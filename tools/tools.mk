TOOL_THREADS ?= 6

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call synth_run,LOG): the level comes from the SPE_* variables of the flow
synth_run = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1
# $(call synth_reference,TOP,OUT,SOURCES,LIBS,BLACKBOXES,LEFT_OUT_OUTPUTS): flat reference of the RTL for
# equivalence, with OUT.boxes and OUT.findings beside it
synth_reference = $(SYNTH) ref --top $(1) --threads $(EQUIVALENCE_THREADS) --ignore-assertions $(addprefix --lib ,$(4)) \
  $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(6)) --findings $(2).findings -o $(2) $(3)

# layout
# high effort costs about half a minute more in placement repair and gained 30 ps there
PNR_EFFORT ?= high
PNR := laypnr -no_splash -exit -threads $(TOOL_THREADS) -effort $(PNR_EFFORT)
# the layout tool's own commands behind neutral procedure names, sourced by every layout script
export SPE_LAYOUT_HOOKS := tools/layout_hooks.tcl
# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -log $(2) $(1) > /dev/null

# simulation
SIM := poppy sim
SIM_VERILATE := poppy verilate
# $(call sim_run,FILELIST,TOP,SEED,LOG,PLUSARGS)
sim_run = $(SIM) -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1

# equivalence
EQCHECK := eqcheck
EQUIVALENCE_THREADS ?= 3
EQUIVALENCE_WALL_S ?= 900
EQUIVALENCE_MEMORY_GB ?= 8
# exit status of a proven difference; only 0 passes, and 2 (no answer) can hide a real fault
EQUIVALENCE_DIFFERENT := 1
# $(call equivalence_netlist,DATABASE,OUT,LOG): netlist of a layout database without taps and fill
equivalence_netlist = SPE_IN=$(1) SPE_OUT=$(2) $(call pnr_run,tools/eqcheck/write_netlist.tcl,$(3))
# $(call equivalence_drop_outputs,IN,OUT,TOP,OUTPUTS): copy of a netlist whose named outputs become wires
equivalence_drop_outputs = python3 tools/eqcheck/drop_outputs.py $(1) $(2) $(3) $(4)
# $(call equivalence_change_gate,IN,OUT,CELL,NEW_CELL): copy of a netlist with its first CELL made a NEW_CELL
equivalence_change_gate = python3 tools/eqcheck/change_gate.py $(1) $(2) $(3) $(4)
# $(call equivalence_job,FOLDER,TOP,REFERENCE,NETLIST,STAGES,CLOCKS,HELD_LOW,LIBS): FOLDER/job.yaml and its inputs
equivalence_job = python3 tools/eqcheck/job.py --folder $(1) --top $(2) --reference $(3) --netlist $(4) --stages $(5) \
  --clocks "$(6)" --held "$(7)" --libs "$(8)" --threads $(EQUIVALENCE_THREADS) --wall $(EQUIVALENCE_WALL_S) \
  --memory $(EQUIVALENCE_MEMORY_GB)
# $(call eqcheck_run,FOLDER): runs FOLDER/job.yaml from the real path of FOLDER, which the checker needs,
# into FOLDER/check.log and FOLDER/report.json
eqcheck_run = ( cd "$$(realpath $(1))" && rm -f report.json && nice $(EQCHECK) --config job.yaml > check.log 2>&1 )
# $(call equivalence_summary,LABEL,FOLDER): verdict, time, memory and assumptions of a run
equivalence_summary = python3 tools/eqcheck/summary.py $(1) $(2)/report.json

# sign-off helper for port budgets, found beside the installed command
SIGNOFF_HOME := $(realpath $(dir $(realpath $(shell command -v signoff)))/..)
export SPE_SDC_HELPER := $(SIGNOFF_HOME)/sdc.tcl

# gate netlists from layout: specify blocks off, since the kit's timing checks turn zero-delay flops to X
SIM_NETLIST_THREADS ?= 3
# $(call sim_netlist_run,FILELIST,TOP,SEED,LOG)
sim_netlist_run = $(SIM) -nospecify --threads $(SIM_NETLIST_THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
