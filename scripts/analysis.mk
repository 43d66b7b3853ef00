ANALYSIS_BUILD := build/analysis
CLOCK_CORNERS ?= slow fast

.PHONY: clock-breakdown clock-breakdown-case cell-growth drc-seeds drc-windows drc-windows-case clock-entry clock-entry-case

# $(call clock_wires,LEVEL)
clock_wires = SPE_IN=$($(1)_B)/final/$(1).odb SPE_BLOCK_LEFS="$($(1)_BLOCK_LEFS)" SPE_OUT=$(ANALYSIS_BUILD)/$(1)_clock_wires.tsv \
  $(call pnr_run,scripts/clock_wires.tcl,$(ANALYSIS_BUILD)/$(1)_clock_wires.log) || { tail -5 $(ANALYSIS_BUILD)/$(1)_clock_wires.log; exit 1; }

# the clock path of the latest and earliest register over both levels, and of the port budgets' registers,
# segment by segment, with the length of each net
clock-breakdown: $(spe_scatter_B)/final/spe_scatter.odb $(spe_top_B)/final/spe_top.odb
	@mkdir -p $(ANALYSIS_BUILD)
	$(call clock_wires,spe_top)
	$(call clock_wires,spe_scatter)
	SPE_CORNERS="$(CLOCK_CORNERS)" SPE_TOP_BUILD=$(spe_top_B) SPE_PARTITION_BUILD=$(spe_scatter_B) SPE_SDC=$(spe_top_SDC) \
	  SPE_OUT=$(ANALYSIS_BUILD) nice $(call pnr_run,scripts/clock_latency.tcl,$(ANALYSIS_BUILD)/clock_latency.log) \
	  || { tail -5 $(ANALYSIS_BUILD)/clock_latency.log; exit 1; }
	grep "^clock latency" $(ANALYSIS_BUILD)/clock_latency.log
	python3 scripts/clock_breakdown.py $(ANALYSIS_BUILD) > $(ANALYSIS_BUILD)/clock_breakdown.rst
	@echo "tables in $(ANALYSIS_BUILD)/clock_breakdown.rst"

# a clock cell of a kind that the breakdown does not know must stop it, not land in a tree level
clock-breakdown-case: clock-breakdown
	@mkdir -p $(ANALYSIS_BUILD)/case
	for file in spe_top_clock_wires.tsv spe_scatter_clock_wires.tsv paths.tsv; do \
	  sed 's/clock_root_west/clock_spine_west/g' $(ANALYSIS_BUILD)/$$file > $(ANALYSIS_BUILD)/case/$$file || exit 1; \
	done
	! python3 scripts/clock_breakdown.py $(ANALYSIS_BUILD)/case > /dev/null 2> $(ANALYSIS_BUILD)/case/breakdown.err
	grep "no kind of segment for clock_spine_west" $(ANALYSIS_BUILD)/case/breakdown.err

GROWTH_STAGES := floorplan scan gpl dpl cts grt drt eco final

# $(call top_run,SCRIPT,LOG,SETTINGS): a script on one of the top's databases
top_run = SPE_LEVEL=spe_top SPE_SDC=$(spe_top_SDC) SPE_BLOCK_LEFS="$(spe_top_BLOCK_LEFS)" SPE_BLOCK_LIBS="$(spe_top_BLOCK_LIBS)" $(3) \
  $(call pnr_run,$(1),$(2)) || { tail -5 $(2); exit 1; }

# the top's cells by kind and by stage, where its hold buffers stand, and the hold slack that the routed
# repair started from, all corners in one session and each corner alone
cell-growth: $(spe_top_B)/final/spe_top.odb
	@mkdir -p $(ANALYSIS_BUILD)
	for stage in $(GROWTH_STAGES); do \
	  $(call top_run,scripts/stage_cells.tcl,$(ANALYSIS_BUILD)/top_cells_$$stage.log,SPE_IN=$(spe_top_B)/$$stage/spe_top.odb SPE_OUT=$(ANALYSIS_BUILD)/top_cells_$$stage.tsv); \
	done
	$(call top_run,scripts/hold_buffers.tcl,$(ANALYSIS_BUILD)/top_hold_buffers.log,SPE_IN=$(spe_top_B)/final/spe_top.odb SPE_OUT=$(ANALYSIS_BUILD)/top_hold_buffers.tsv)
	for corners in "slow typical fast" slow typical fast; do \
	  log=$(ANALYSIS_BUILD)/hold_$${corners// /_}.log; \
	  $(call top_run,scripts/hold_slack.tcl,$$log,SPE_IN=$(spe_top_B)/drt/spe_top.odb SPE_OUT=$(ANALYSIS_BUILD) SPE_CORNERS="$$corners"); \
	  grep "^hold slack" $$log; \
	done
	python3 scripts/cell_growth.py $(spe_top_B)/synth/spe_top.v $(ANALYSIS_BUILD) $(spe_top_B)/final/final.log > $(ANALYSIS_BUILD)/top_cell_growth.rst
	@echo "tables in $(ANALYSIS_BUILD)/top_cell_growth.rst"

# sign-off's DRC draws a share of each die's 10 um windows; further seeds draw others (make drc-seeds LEVEL=spe_top SEEDS="2 3")
LEVEL ?= spe_top
SEEDS ?= 2
DRC_SEED_JOBS ?= 4
drc-seeds:
	for seed in $(SEEDS); do \
	  $(SIGNOFF) run signoff/$(LEVEL).toml --only drc --seed $$seed -j $(DRC_SEED_JOBS) --out build/signoff/$(LEVEL).drc_seed$$seed || exit 1; \
	done

# the windows that the whole run and the seed runs of LEVEL drew, and their union (die in um, columns, rows)
DRC_WINDOWS_spe_scatter := 157.68 216 16 22
DRC_WINDOWS_spe_top := 846.72 267.03 85 27
drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(DRC_WINDOWS_$(LEVEL)) $(wildcard build/signoff/$(LEVEL).full/drc build/signoff/$(LEVEL).drc_seed*/drc)

# the script fails on a clip that no window holds: the whole top GDS stands in for a clip
drc-windows-case: $(spe_top_B)/gds/spe_top.gds
	@mkdir -p $(ANALYSIS_BUILD)/bad_windows
	cp $< $(ANALYSIS_BUILD)/bad_windows/window0.gds
	! $(KLAYOUT_PYTHON) scripts/drc_windows.py $(DRC_WINDOWS_spe_top) $(ANALYSIS_BUILD)/bad_windows

# The core clock from a pin at the southwest corner, as the requirements place it: a trunk run from there to
# the present pin, built on the routed top in memory, one corner a session, and the flat figures moved by
# the delay that it adds. The database is never written.
CLOCK_ENTRY_CORNERS ?= slow typical fast

# $(call clock_entry_inputs,CORNER,SPEF)
clock_entry_inputs = SPE_LEVEL=spe_top SPE_SDC=$(spe_top_SDC) SPE_BLOCK_LEFS="$(spe_top_BLOCK_LEFS)" SPE_BLOCK_LIBS="$(spe_top_BLOCK_LIBS)" \
  SPE_IN=$(spe_top_B)/final/spe_top.odb SPE_SPEF=$(2) SPE_CORNER=$(1) SPE_OUT=$(ANALYSIS_BUILD)

clock-entry: flat-timing $(spe_top_B)/final/spe_top.odb
	@mkdir -p $(ANALYSIS_BUILD)
	for corner in $(CLOCK_ENTRY_CORNERS); do \
	  log=$(ANALYSIS_BUILD)/clock_entry_$$corner.log; \
	  $(call clock_entry_inputs,$$corner,$(spe_top_B)/final/spe_top.spef) /usr/bin/time -o $(ANALYSIS_BUILD)/clock_entry_$$corner.time \
	    -f "$$corner: %e s wall, peak %M kB" nice $(call pnr_run,scripts/clock_entry.tcl,$$log) || { grep -E "^(FAIL|Error)" $$log; exit 1; }; \
	  grep -E "^clock entry" $$log; \
	  cat $(ANALYSIS_BUILD)/clock_entry_$$corner.time; \
	done
	python3 scripts/clock_entry.py $(FLAT_BUILD)/figures.txt $(CLOCK_ENTRY_CORNERS:%=$(ANALYSIS_BUILD)/clock_entry_%.log) \
	  > $(ANALYSIS_BUILD)/clock_entry.rst
	cat $(ANALYSIS_BUILD)/clock_entry.rst

# the measurement stops on a missing input, and the table on an unparsed figure and on a slew over the limit
clock-entry-case: clock-entry
	@mkdir -p $(ANALYSIS_BUILD)/entry_case
	! $(call clock_entry_inputs,fast,$(ANALYSIS_BUILD)/entry_case/missing.spef) \
	  $(call pnr_run,scripts/clock_entry.tcl,$(ANALYSIS_BUILD)/entry_case/missing.log)
	grep "^FAIL clock_entry_inputs: missing input .*missing.spef" $(ANALYSIS_BUILD)/entry_case/missing.log
	sed 's/^\(FIGURE clock_entry_typical_added_late\) .*/\1 -nan/' $(ANALYSIS_BUILD)/clock_entry_typical.log \
	  > $(ANALYSIS_BUILD)/entry_case/clock_entry_typical.log
	! python3 scripts/clock_entry.py $(FLAT_BUILD)/figures.txt $(ANALYSIS_BUILD)/entry_case/clock_entry_typical.log \
	  > /dev/null 2> $(ANALYSIS_BUILD)/entry_case/unparsed.err
	grep "unparsed figure clock_entry_typical_added_late" $(ANALYSIS_BUILD)/entry_case/unparsed.err
	sed 's/^\(FIGURE clock_entry_slow_run_slew_max\) .*/\1 60.5/' $(ANALYSIS_BUILD)/clock_entry_slow.log \
	  > $(ANALYSIS_BUILD)/entry_case/clock_entry_slow.log
	! python3 scripts/clock_entry.py $(FLAT_BUILD)/figures.txt $(ANALYSIS_BUILD)/entry_case/clock_entry_slow.log \
	  > /dev/null 2> $(ANALYSIS_BUILD)/entry_case/slew.err
	grep "slew 60.5 ps along the run at slow, above the limit of 60 ps" $(ANALYSIS_BUILD)/entry_case/slew.err
