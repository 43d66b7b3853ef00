CHECK_BUILD := build/chk
SPE_PENDING ?=

.PHONY: top-check top-check-case layout-figures layout-figures-case flat-timing flat-timing-case

# $(call layout_check,SCRIPT,DATABASE,STAGE,SETTINGS,PENDING,LOG)
layout_check = SPE_IN=$(2) SPE_STAGE=$(3) SPE_SETTINGS=$(4) SPE_PENDING=$(5) $(call pnr_run,$(1),$(6))

# the top's floorplan and placement against the plan; both stages run before the result is taken
top-check: $(spe_top_BUILD)/dpl/spe_top.odb
	@mkdir -p $(CHECK_BUILD)
	status=0; \
	for stage in floorplan dpl; do \
	  log=$(CHECK_BUILD)/top_$$stage.log; \
	  $(call layout_check,scripts/check_top_floorplan.tcl,$(spe_top_BUILD)/$$stage/spe_top.odb,$$stage,flow/top/settings.tcl,$(SPE_PENDING),$$log) \
	    || { grep -E "^(FAIL|Error)" $$log; status=1; }; \
	  grep -E "^(OPEN|note|checked)" $$log; \
	done; \
	exit $$status

# $(call figures_run,LEVEL,STAGE)
figures_run = log=$(CHECK_BUILD)/figures_$(1)_$(2).log; \
  $(call layout_check,scripts/check_layout_figures.tcl,$($(1)_BUILD)/$(2)/$(1).odb,$(2),,$(SPE_PENDING),$$log) \
    || { grep -E "^(FAIL|Error)" $$log; status=1; }; \
  grep -E "^(FIGURE|OPEN|note|checked)" $$log; \
  grep "^FIGURE" $$log >> $(CHECK_BUILD)/figures.txt;

# utilization, channel widths and SLVT share of both levels; the figures are gathered in figures.txt
layout-figures: $(spe_scatter_BUILD)/final/spe_scatter.odb $(spe_top_BUILD)/final/spe_top.odb
	@mkdir -p $(CHECK_BUILD)
	rm -f $(CHECK_BUILD)/figures.txt; status=0; \
	$(call figures_run,spe_scatter,floorplan) \
	$(call figures_run,spe_scatter,dpl) \
	$(call figures_run,spe_scatter,final) \
	$(call figures_run,spe_top,floorplan) \
	$(call figures_run,spe_top,dpl) \
	$(call figures_run,spe_top,final) \
	exit $$status

# a placed top that breaks the plan, made from the current placement
$(CHECK_BUILD)/spe_top_bad.odb: $(spe_top_BUILD)/dpl/spe_top.odb tests/cases/flow/layout_bad.tcl
	@mkdir -p $(CHECK_BUILD)
	SPE_IN=$< SPE_OUT=$(CHECK_BUILD) $(call pnr_run,tests/cases/flow/layout_bad.tcl,$(CHECK_BUILD)/layout_bad.log) \
	  || { tail -5 $(CHECK_BUILD)/layout_bad.log; exit 1; }
	grep "^layout case" $(CHECK_BUILD)/layout_bad.log

# the floorplan check must fail on settings that break the plan, and on a layout that does
top-check-case: $(CHECK_BUILD)/spe_top_bad.odb
	! $(call layout_check,scripts/check_top_floorplan.tcl,$(spe_top_BUILD)/dpl/spe_top.odb,dpl,tests/cases/flow/top_settings_bad.tcl,,$(CHECK_BUILD)/case_top_settings.log)
	grep -E "^FAIL top_floorplan_settings: channel setting" $(CHECK_BUILD)/case_top_settings.log
	grep -E "^FAIL top_floorplan_settings: fenced units" $(CHECK_BUILD)/case_top_settings.log
	grep -E "^FAIL top_floorplan_regions: south strip" $(CHECK_BUILD)/case_top_settings.log
	grep -E "^FAIL top_floorplan_regions: channel P0 to P1" $(CHECK_BUILD)/case_top_settings.log
	! $(call layout_check,scripts/check_top_floorplan.tcl,$<,dpl,flow/top/settings.tcl,,$(CHECK_BUILD)/case_top_layout.log)
	grep -E "^FAIL top_floorplan_regions: channel P0 to P1" $(CHECK_BUILD)/case_top_layout.log
	grep -E "^FAIL top_floorplan_banks: bank row 0 column 1" $(CHECK_BUILD)/case_top_layout.log
	grep -E "^FAIL top_floorplan_pins: every pin on its planned edge.*link_valid" $(CHECK_BUILD)/case_top_layout.log
	grep -E "^FAIL top_floorplan_pin_order: axi4: pins in the specified order.*m_axi_awready" $(CHECK_BUILD)/case_top_layout.log
	grep -E "^FAIL top_floorplan_fences: every cell of a fence group inside its fence" $(CHECK_BUILD)/case_top_layout.log
	grep -E "^FAIL top_floorplan_scan: [0-9]+ of [0-9]+ scan flops" $(CHECK_BUILD)/case_top_layout.log

# the figures must fail on the same layout
layout-figures-case: $(CHECK_BUILD)/spe_top_bad.odb
	! $(call layout_check,scripts/check_layout_figures.tcl,$<,dpl,,,$(CHECK_BUILD)/case_figures.log)
	grep -E "^FAIL spe_top_channel_p0_p1:" $(CHECK_BUILD)/case_figures.log
	grep -E "^FAIL spe_top_slvt_share:" $(CHECK_BUILD)/case_figures.log

# clock insertion, skew and slack over both routed levels as one netlist, each corner in a session of its own
FLAT_BUILD := build/flat
FLAT_CORNERS ?= slow typical fast
# the hand-off's budget references, which flow/handoff.mk writes
FLAT_REFERENCES := build/handoff/spe_top/spe_top_port_references.csv

flat-timing: $(spe_scatter_B)/final/spe_scatter.odb $(spe_top_B)/final/spe_top.odb $(FLAT_REFERENCES)
	@mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/figures.txt; status=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_BUILD)/flat_$$corner.log; \
	  SPE_CORNER=$$corner SPE_TOP_BUILD=$(spe_top_B) SPE_PARTITION_BUILD=$(spe_scatter_B) SPE_SDC=$(spe_top_SDC) \
	    SPE_REFERENCES=$(FLAT_REFERENCES) \
	    SPE_OUT=$(FLAT_BUILD) SPE_PENDING=$(SPE_PENDING) /usr/bin/time -o $(FLAT_BUILD)/flat_$$corner.time -f "$$corner: %e s wall, peak %M kB" \
	    nice $(call pnr_run,scripts/flat_timing.tcl,$$log) || { grep -E "^(FAIL|Error)" $$log; status=1; }; \
	  grep -E "^(OPEN|note|checked)" $$log; \
	  sed -n '/^group /,/^flat timing/p' $$log; \
	  cat $(FLAT_BUILD)/flat_$$corner.time; \
	  grep "^FIGURE" $$log >> $(FLAT_BUILD)/figures.txt; \
	done; \
	exit $$status

# the flat timing must fail when a partition's parasitics are left out
flat-timing-case: $(spe_scatter_B)/final/spe_scatter.odb $(spe_top_B)/final/spe_top.odb $(FLAT_REFERENCES)
	@mkdir -p $(FLAT_BUILD)/case
	! SPE_CORNER=fast SPE_TOP_BUILD=$(spe_top_B) SPE_PARTITION_BUILD=$(spe_scatter_B) SPE_SDC=$(spe_top_SDC) SPE_OUT=$(FLAT_BUILD)/case \
	  SPE_REFERENCES=$(FLAT_REFERENCES) \
	  $(call pnr_run,tests/cases/flow/flat_spef_missing.tcl,$(FLAT_BUILD)/case_spef_missing.log)
	grep "^flat case" $(FLAT_BUILD)/case_spef_missing.log
	grep -E "^FAIL flat_parasitics: [1-9][0-9]* driven nets without parasitics" $(FLAT_BUILD)/case_spef_missing.log

# Sign-off's bump points are written by the top's power-grid stage; the committed copy must be the latest
# floorplan's (make power-sources renews it), and a copy with one point moved must fail the comparison.
POWER_SOURCES := signoff/spe_top.power.toml
POWER_SOURCES_HEADER := \# generated by the top's power-grid stage (flow/top/pdn.tcl) with make power-sources; make check-power-sources compares it with the latest floorplan
.PHONY: power-sources check-power-sources check-power-sources-case
power-sources: $(spe_top_BUILD)/floorplan/spe_top.odb
	{ echo "$(POWER_SOURCES_HEADER)"; cat $(spe_top_BUILD)/floorplan/power_sources.toml; } > $(POWER_SOURCES)

# $(call compare_power_sources,COPY)
compare_power_sources = diff <(grep -v '^\#' $(1)) $(spe_top_BUILD)/floorplan/power_sources.toml > /dev/null

check-power-sources: $(spe_top_BUILD)/floorplan/spe_top.odb
	@$(call compare_power_sources,$(POWER_SOURCES)) || { echo "FAIL power sources: $(POWER_SOURCES) is not the latest floorplan's (make power-sources)"; exit 1; }
	@echo "PASS power sources: $(POWER_SOURCES) is the latest floorplan's"

check-power-sources-case: $(spe_top_BUILD)/floorplan/spe_top.odb
	@mkdir -p $(CHECK_BUILD)
	sed '0,/"M9", \([0-9.]*\), /s//"M9", 1\1, /' $(POWER_SOURCES) > $(CHECK_BUILD)/power_sources_bad.toml
	@! $(call compare_power_sources,$(CHECK_BUILD)/power_sources_bad.toml) || { echo "power sources case: a moved point was not seen"; exit 1; }
	@echo "power sources case: a moved point fails the comparison"
