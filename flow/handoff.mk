HANDOFF := build/handoff
HANDOFF_LEVELS := spe_scatter spe_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST.csv

.PHONY: handoff

handoff: $(HANDOFF_MANIFEST)

# $(call handoff_rules,LEVEL)
define handoff_rules
$(1)_HANDOFF := $(HANDOFF)/$(1)
$(1)_HANDOFF_WORK := $$($(1)_B)/handoff

$$($(1)_HANDOFF)/$(1).gds: $$($(1)_B)/gds/$(1).gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1).v: $$($(1)_B)/final/$(1).odb
	@mkdir -p $$(dir $$@)
	cp $$($(1)_B)/final/$(1).v $$@

# the views rule writes the abstract and every corner's timing model together; the copies name that rule
# as their writer in the first line
$$($(1)_HANDOFF)/$(1).lef: $$($(1)_B)/views/$(1).lef
	@mkdir -p $$(dir $$@)
	$$(foreach file,$$(call view_files,$(1)),$$(call view_copy,$$($(1)_B)/views/$$(file),$$(dir $$@)$$(file));)

# parasitics and resolved constraints, one session for each mode and corner; the functional mode's session
# extracts the corner's parasitics, which the shift mode's then reads
$$($(1)_HANDOFF)/$(1)_port_references.csv: $$($(1)_B)/final/$(1).odb $$($(1)_B)/views/$(1).lef flow/common/handoff.tcl \
  $$(foreach mode,$$(call level_modes,$(1)),$$(word 2,$$(subst :, ,$$(mode))))
	@mkdir -p $$(dir $$@) $$($(1)_HANDOFF_WORK)
	$$(foreach mode,$$(call level_modes,$(1)),\
	  $$(call view_sdc,$$(word 2,$$(subst :, ,$$(mode))),$$($(1)_HANDOFF_WORK)/$(1)_$$(word 1,$$(subst :, ,$$(mode))).sdc);)
	$$(foreach corner,$(HANDOFF_CORNERS),$$(foreach mode,$$(call level_modes,$(1)),\
	  $$(call handoff_session,$(1),$$(word 1,$$(subst :, ,$$(mode))),$$(corner));))
	{ echo "level,mode,corner,clock,reference_pin,arrival_ps,mean_arrival_ps"; \
	  cat $$(foreach mode,$$(call level_modes,$(1)),$$(foreach corner,$(HANDOFF_CORNERS),\
	    $$(dir $$@)$(1)_$$(word 1,$$(subst :, ,$$(mode)))_$$(corner).references)); } > $$@
	rm $$(dir $$@)*.references
	cat $$@
endef

view_files = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)
# $(call view_copy,VIEW,COPY)
view_copy = sed '1s|generated-by: [^*]*[^* ]|written by the views rule of flow/flow.mk (make handoff, make refresh-views)|' $(1) > $(2)

# $(call handoff_session,LEVEL,MODE,CORNER)
handoff_session = SPE_LEVEL=$(1) SPE_MODE=$(2) SPE_CORNER=$(3) SPE_IN=$($(1)_B)/final/$(1).odb SPE_OUT=$($(1)_HANDOFF) \
  SPE_SDC=$($(1)_HANDOFF_WORK)/$(1)_$(2).sdc SPE_BLOCK_LEFS="$($(1)_BLOCK_LEFS)" SPE_BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
  nice $(call pnr_run,flow/common/handoff.tcl,$($(1)_HANDOFF_WORK)/$(2)_$(3).log) \
  || { tail -20 $($(1)_HANDOFF_WORK)/$(2)_$(3).log; exit 1; }

# the handed constraints read in the open timer, without sign-off's helper, against the handed netlist
STA ?= sta
upper_corner = $(if $(filter slow,$(1)),SLOW,$(if $(filter typical,$(1)),TYPICAL,FAST))
# $(call handoff_sdc_check,LEVEL,SDC,CORNER,LOG)
handoff_sdc_check = env -u SPE_SDC_HELPER SPE_LEVEL=$(1) SPE_SDC=$(2) SPE_NETLIST=$($(1)_HANDOFF)/$(1).v \
  SPE_LIBS="$(SPE_LIBS_$(call upper_corner,$(3))) $(SPE_MACRO_LIBS) $(subst _slow.,_$(3).,$($(1)_BLOCK_LIBS))" \
  $(STA) -no_splash -exit scripts/check_handoff_sdc.tcl > $(4) 2>&1

define handoff_check_rules
$$($(1)_HANDOFF_WORK)/sdc_check.log: $$($(1)_HANDOFF)/$(1)_port_references.csv $$($(1)_HANDOFF)/$(1).v scripts/check_handoff_sdc.tcl
	rm -f $$@
	$$(foreach corner,$(HANDOFF_CORNERS),$$(foreach mode,$$(call level_modes,$(1)),\
	  $$(call handoff_sdc_check,$(1),$$($(1)_HANDOFF)/$(1)_$$(word 1,$$(subst :, ,$$(mode)))_$$(corner).sdc,$$(corner),$$@.part) \
	  || { grep -E "^(FAIL|Error)" $$@.part; exit 1; }; grep -E "^(PASS|FAIL)" $$@.part >> $$@;))
	rm $$@.part
	grep -c "^PASS" $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_rules,$(level))))

# the check must refuse the constraints as the project writes them, which need the helper
.PHONY: check-handoff-sdc-case
check-handoff-sdc-case: $(spe_scatter_HANDOFF)/spe_scatter_port_references.csv $(spe_scatter_HANDOFF)/spe_scatter.v
	! $(call handoff_sdc_check,spe_scatter,$(spe_scatter_HANDOFF_WORK)/spe_scatter_func.sdc,slow,$(spe_scatter_HANDOFF_WORK)/sdc_check_case.log)
	grep "^FAIL handoff_sdc: spe_scatter_func.sdc needs no sign-off helper" $(spe_scatter_HANDOFF_WORK)/sdc_check_case.log

# pin order of the top's link, AXI4 and AHB-Lite ports, as the final DEF places them, once the final database
# is seen to keep the interface specification's order
$(spe_top_HANDOFF)/spe_top_pins.csv: $(spe_top_B)/final/spe_top.odb scripts/pin_order.py scripts/check_top_pins.tcl \
  scripts/check_pin_order.tcl
	@mkdir -p $(dir $@) $(spe_top_HANDOFF_WORK)
	SPE_IN=$< $(call pnr_run,scripts/check_top_pins.tcl,$(spe_top_HANDOFF_WORK)/pin_order.log) \
	  || { grep -E "^(FAIL|Error)" $(spe_top_HANDOFF_WORK)/pin_order.log; exit 1; }
	grep "^checked" $(spe_top_HANDOFF_WORK)/pin_order.log
	python3 scripts/pin_order.py $(spe_top_B)/final/spe_top.def $@

# banks of every memory with their placement; make memory-map also writes them into the memory map with the
# read latencies that the latency test measures on the RTL and the routed netlists
# the runs whose layouts the build holds, which the generated text names; set it anew with each layout
LAYOUT_RUNS ?= scatter_bar_vias top_hold_trim
memory_map = python3 scripts/memory_map.py --top-def $(spe_top_B)/final/spe_top.def \
  --partition-def $(spe_scatter_B)/final/spe_scatter.def --lef $(SPE_MACRO_LEFS) --runs $(LAYOUT_RUNS) \
  --csv $(spe_top_HANDOFF)/spe_top_memory_map.csv

$(spe_top_HANDOFF)/spe_top_memory_map.csv: $(spe_top_B)/final/spe_top.odb $(spe_scatter_B)/final/spe_scatter.odb scripts/memory_map.py
	@mkdir -p $(dir $@)
	$(memory_map)

.PHONY: memory-map
memory-map: $(spe_top_B)/final/spe_top.odb $(spe_scatter_B)/final/spe_scatter.odb latency latency-netlist
	@mkdir -p $(spe_top_HANDOFF)
	$(memory_map) --doc doc/memory_map.rst --latency RTL=$(LATENCY_BUILD)/run.log "routed netlists=$(LATENCY_NETLIST)/sim.log"

# the documents that integration reads beside the views
HANDOFF_DOCS := doc/interface.rst doc/integration.rst doc/memory_map.rst
$(HANDOFF)/doc/%.rst: doc/%.rst
	@mkdir -p $(dir $@)
	cp $< $@

handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $($(level)_HANDOFF)/$(level),.gds .v .lef _port_references.csv)) \
  $(spe_top_HANDOFF)/spe_top_pins.csv $(spe_top_HANDOFF)/spe_top_memory_map.csv $(HANDOFF_DOCS:%=$(HANDOFF)/%)

$(HANDOFF_MANIFEST): $(handoff_files) $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_WORK)/sdc_check.log) \
  scripts/handoff_manifest.py
	scripts/check_withdrawn.sh $(WITHDRAWN) $(filter %.v %.lef %.gds,$^) $(wildcard $(HANDOFF)/*/*.lib)
	python3 scripts/handoff_manifest.py $(HANDOFF) $@

# every netlist, DEF, abstract and layout that the manifest lists
.PHONY: check-withdrawn-handoff
check-withdrawn: check-withdrawn-handoff
check-withdrawn-handoff: $(HANDOFF_MANIFEST)
	scripts/check_withdrawn.sh $(WITHDRAWN) $$(awk -F, '$$1 ~ /\.(v|def|lef|gds)$$/ {print "$(HANDOFF)/" $$1}' $<)

# committed views of both levels, the top's pin order and the generated text of the memory map and the
# integration notes, renewed from the hand-off in one command once the layouts change
VIEWS := views

.PHONY: refresh-views
handoff_references = $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF)/$(level)_port_references.csv)

refresh-views: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF)/$(level).lef) $(spe_top_HANDOFF)/spe_top_pins.csv \
  $(handoff_references) scripts/reference_table.py memory-map
	@mkdir -p $(VIEWS)
	$(foreach level,$(HANDOFF_LEVELS),cp $(addprefix $($(level)_HANDOFF)/,$(call view_files,$(level))) $(VIEWS)/;)
	cp $(spe_top_HANDOFF)/spe_top_pins.csv $(VIEWS)/
	python3 scripts/reference_table.py doc/integration.rst $(handoff_references) --runs $(LAYOUT_RUNS)
	git status --short $(VIEWS) doc/memory_map.rst doc/integration.rst
