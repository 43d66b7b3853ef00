# clock-tree slew of the routed layouts on the hand-off's parasitics, one session for each level, mode and corner

CLOCK_SLEW_BUILD := build/clock_slew
CLOCK_SLEW_LEVELS := spe_scatter spe_top
CLOCK_SLEW_CORNERS := $(HANDOFF_CORNERS)

.PHONY: clock-slew clock-slew-case

# $(call clock_slew_run,LEVEL,MODE,SDC,CORNER,SPEF,OUT,LOG)
clock_slew_run = SPE_LEVEL=$(1) SPE_MODE=$(2) SPE_SDC=$(3) SPE_CORNER=$(4) SPE_IN=$($(1)_B)/final/$(1).odb SPE_SPEF=$(5) \
  SPE_OUT=$(6) SPE_BLOCK_LEFS="$($(1)_BLOCK_LEFS)" SPE_BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
  nice $(call pnr_run,flow/common/clock_slew.tcl,$(7))

# $(call clock_slew_session,LEVEL,MODE:SDC,CORNER): a failing session is reported and the others still run
clock_slew_session = log=$(CLOCK_SLEW_BUILD)/$(1)_$(word 1,$(subst :, ,$(2)))_$(3).log; \
  SPE_PENDING=$(SPE_PENDING) $(call clock_slew_run,$(1),$(word 1,$(subst :, ,$(2))),$(word 2,$(subst :, ,$(2))),$(3),$($(1)_HANDOFF)/$(1)_$(3).spef,$(CLOCK_SLEW_BUILD),$$log) \
    || { grep -E "^(FAIL|Error)" $$log; status=1; }; \
  grep -E "^(OPEN|note|clock slew)" $$log;

CLOCK_SLEW_HEADER := level,corner,mode,clock,pins,worst_ps,worst_pin,limit_ps,pins_over
clock_slew_tables = $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(call level_modes,$(level)),\
  $(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_BUILD)/$(level)_$(word 1,$(subst :, ,$(mode)))_$(corner).csv)))

clock-slew: $(foreach level,$(CLOCK_SLEW_LEVELS),$($(level)_HANDOFF)/$(level)_port_references.csv)
	@mkdir -p $(CLOCK_SLEW_BUILD)
	rm -f $(CLOCK_SLEW_BUILD)/*.csv $(CLOCK_SLEW_BUILD)/*_over.txt; status=0; \
	$(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(call level_modes,$(level)),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
	  $(call clock_slew_session,$(level),$(mode),$(corner))))) \
	{ echo "$(CLOCK_SLEW_HEADER)"; cat $(clock_slew_tables); } > $(CLOCK_SLEW_BUILD)/summary.csv; \
	sort -k5,5nr $(CLOCK_SLEW_BUILD)/*_over.txt > $(CLOCK_SLEW_BUILD)/over.txt; \
	column -t -s, $(CLOCK_SLEW_BUILD)/summary.csv; \
	echo "$$(wc -l < $(CLOCK_SLEW_BUILD)/over.txt) pins over their limit, listed in $(CLOCK_SLEW_BUILD)/over.txt"; \
	exit $$status

# the check must fail on a lowered limit, on constraints without a clock-path limit and on missing parasitics
CLOCK_SLEW_CASE := $(CLOCK_SLEW_BUILD)/case

clock-slew-case: $(spe_top_HANDOFF)/spe_top_port_references.csv
	@mkdir -p $(CLOCK_SLEW_CASE)
	{ cat $(spe_top_SDC); echo 'set_max_transition 30 -clock_path [get_clocks {core_clk hclk}]'; } > $(CLOCK_SLEW_CASE)/low_limit.sdc
	! $(call clock_slew_run,spe_top,func,$(CLOCK_SLEW_CASE)/low_limit.sdc,fast,$(spe_top_HANDOFF)/spe_top_fast.spef,$(CLOCK_SLEW_CASE),$(CLOCK_SLEW_CASE)/low_limit.log)
	grep -E "^FAIL clock_slew: spe_top func fast core_clk: .* limit 30.0 ps, [1-9][0-9]* pins over" $(CLOCK_SLEW_CASE)/low_limit.log
	grep -v '^ *set_max_transition' $(spe_top_SDC) > $(CLOCK_SLEW_CASE)/no_limit.sdc
	! $(call clock_slew_run,spe_top,func,$(CLOCK_SLEW_CASE)/no_limit.sdc,fast,$(spe_top_HANDOFF)/spe_top_fast.spef,$(CLOCK_SLEW_CASE),$(CLOCK_SLEW_CASE)/no_limit.log)
	grep -E "^FAIL clock_slew_limit: .* limits the clock-path transition of 0 clocks" $(CLOCK_SLEW_CASE)/no_limit.log
	rm -f $(CLOCK_SLEW_CASE)/spe_top_fast.spef
	! $(call clock_slew_run,spe_top,func,$(spe_top_SDC),fast,$(CLOCK_SLEW_CASE)/spe_top_fast.spef,$(CLOCK_SLEW_CASE),$(CLOCK_SLEW_CASE)/no_parasitics.log)
	grep -E "^FAIL clock_slew_inputs: .* no parasitics file" $(CLOCK_SLEW_CASE)/no_parasitics.log
