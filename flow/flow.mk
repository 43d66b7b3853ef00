ifndef SYNTH
include tools/tools.mk
endif

# the including Makefile keeps its own default target
flow_default_goal := $(.DEFAULT_GOAL)

FORCE:
.PHONY: FORCE kit check-withdrawn check-floorplan-case check-route-case flow-check

# run-time kit without the withdrawn macro

KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT := build/kit/asap7
WITHDRAWN := fakeram_256x128

kit: $(KIT)/.made

$(KIT)/.made:
	rm -rf $(KIT)
	mkdir -p $(dir $(KIT))
	cp -a $(KIT_SOURCE) $(KIT)
	rm $(KIT)/lef/$(WITHDRAWN).lef $(KIT)/lib/NLDM/$(WITHDRAWN).lib $(KIT)/verilog/$(WITHDRAWN).v
	{ grep -l $(WITHDRAWN) $(KIT)/*.mk $(KIT)/*.cfg $(KIT)/*.tcl || true; } | xargs -r sed -i '/$(WITHDRAWN)/d'
	scripts/check_withdrawn.sh $(WITHDRAWN) $$(find $(KIT) -type f -name '*.lef' -o -type f -name '*.lib*' -o -type f -name '*.v' -o -type f -name '*.mk' -o -type f -name '*.cfg')
	diff -rq $(KIT_SOURCE) $(KIT) | grep -v -e '$(WITHDRAWN)\.' -e '\.made'; test $$? -eq 1
	touch $@

# cells and corners

export SPE_KIT := $(KIT)
NLDM := $(KIT)/lib/NLDM
corner_libs = $(foreach vt,LVT SLVT,$(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(NLDM)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib

# LVT comes first in every list; flops are LVT because no SLVT flop library is read
export SPE_LIBS_SLOW := $(call corner_libs,SS)
export SPE_LIBS_TYPICAL := $(call corner_libs,TT)
export SPE_LIBS_FAST := $(call corner_libs,FF)
export SPE_MACRO_LIBS := $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeregfile_128x64.lib
export SPE_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
export SPE_CELL_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SPE_MACRO_LEFS := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_128x64.lef
export SPE_RC := $(KIT)/setRC.tcl
export SPE_TRACKS := $(KIT)/openRoad/make_tracks.tcl

# DFFHQx4 has no scan twin, and scan flops come later by swap
export SPE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* DFFL* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
# buffers that layout adds are LVT, which keeps SLVT within its share of the cells
export SPE_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* DFFL* SDFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL HB*_ASAP7_75t_SL
export SPE_CLOCK_GATE := ICGx1_ASAP7_75t_L
# the thread count changes no result, so it stays out of the content sums
LAYOUT_SETTINGS = $(SPE_LAYOUT_DONT_USE) $(SPE_LIBS_SLOW) $(SPE_MACRO_LIBS) $(filter-out -threads $(TOOL_THREADS),$(PNR)) $(SPE_DIE_WIDTH)
export SPE_THREADS := $(TOOL_THREADS)

# content sums: a stage reruns only when what it reads has changed

define content_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)) | sed 's/ .*//'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

# a stage script with the flow scripts that it sources, two levels deep, and the layout tool's hooks
sourced = $(shell grep -ho 'flow/[A-Za-z0-9_/.-]*\.tcl' $(1) 2>/dev/null)
stage_scripts = $(sort $(1) $(SPE_LAYOUT_HOOKS) $(foreach file,$(call sourced,$(1)),$(file) $(call sourced,$(file))))

# levels

LEVELS ?= spe_scatter

spe_scatter_DIR := scatter
spe_scatter_RTL ?= rtl/common/spe_pkg.sv $(filter-out rtl/common/spe_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/scatter/*.sv)
spe_scatter_BUILD ?= build/spe_scatter
spe_scatter_VIEW_STAGE ?= final
spe_scatter_CHECK := scripts/check_scatter_floorplan.tcl

-include flow/top/top.mk

# $(call level_rules,LEVEL)
define level_rules
$(1)_B := $$($(1)_BUILD)
$(1)_SDC := constraints/$(1).sdc

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-scan $(1)-gpl $(1)-dpl $(1)-views $(1)-picture $(1)-picture-routed $(1)-check

# a level goes as far as its stage scripts go
$(1): $$(if $$(wildcard flow/$$($(1)_DIR)/final.tcl),$(1)-route-check,$(1)-dpl)
$(1)-synth: $$($(1)_B)/synth/$(1).v
$(1)-floorplan: $$($(1)_B)/floorplan/$(1).odb
$(1)-scan: $$($(1)_B)/scan/$(1).odb
$(1)-gpl: $$($(1)_B)/gpl/$(1).odb
$(1)-dpl: $$($(1)_B)/dpl/$(1).odb
$(1)-views: $$($(1)_B)/views/$(1).lef

# a hardened block's views come first: make signoff asks for the top before the partition
$$($(1)_B)/synth.sum: $(KIT)/.made $$($(1)_BLOCK_LEFS) FORCE
	$$(call content_sum,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_BLOCK_LIBS) tools/synth.tcl,$$(SPE_DONT_USE) $$(SPE_CLOCK_GATE) $$($(1)_BLACKBOXES) $$($(1)_RTL))

$$($(1)_B)/synth/$(1).v: $$($(1)_B)/synth.sum
	@mkdir -p $$(dir $$@)
	start=$$$$(date +%s); SPE_LEVEL=$(1) SPE_OUT=$$(dir $$@) SPE_SDC=$$($(1)_SDC) SPE_RTL="$$($(1)_RTL)" \
	  SPE_LIBS="$$(SPE_LIBS_SLOW)" SPE_BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" SPE_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SPE_LEFS="$$(SPE_TECH_LEF) $$(SPE_CELL_LEFS) $$(SPE_MACRO_LEFS) $$($(1)_BLOCK_LEFS)" \
	  nice $$(call synth_run,$$(dir $$@)synth.log) || { tail -20 $$(dir $$@)synth.log; exit 1; }; \
	  echo "stage synth: $$$$(( $$$$(date +%s) - start )) s"
	@grep -h "FLOW-040" $$(dir $$@)synth.log || true

$$($(1)_B)/floorplan.sum: $$($(1)_B)/synth/$(1).v FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$($(1)_SDC) $$(call stage_scripts,flow/$$($(1)_DIR)/floorplan.tcl),$$(LAYOUT_SETTINGS))

$$($(1)_B)/scan.sum: $$($(1)_B)/floorplan/$(1).odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$(call stage_scripts,flow/$$($(1)_DIR)/scan.tcl),$$(LAYOUT_SETTINGS))

$$($(1)_B)/gpl.sum: $$($(1)_B)/scan/$(1).odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$($(1)_SDC) $$(call stage_scripts,flow/$$($(1)_DIR)/gpl.tcl),$$(LAYOUT_SETTINGS))

$$($(1)_B)/dpl.sum: $$($(1)_B)/gpl/$(1).odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$($(1)_SDC) $$(call stage_scripts,flow/$$($(1)_DIR)/dpl.tcl),$$(LAYOUT_SETTINGS))

$$($(1)_B)/views.sum: $$($(1)_B)/$$($(1)_VIEW_STAGE)/$(1).odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$($(1)_SDC) $$(call block_views,$(1)) $$(call stage_scripts,flow/common/views.tcl),$$($(1)_VIEW_STAGE) $$(LAYOUT_SETTINGS))

$$($(1)_B)/floorplan/$(1).odb: $$($(1)_B)/floorplan.sum
	$$(call layout_stage,$(1),floorplan,$$($(1)_B)/synth/$(1).v)

$$($(1)_B)/scan/$(1).odb: $$($(1)_B)/scan.sum
	$$(call layout_stage,$(1),scan,$$($(1)_B)/floorplan/$(1).odb)

$$($(1)_B)/gpl/$(1).odb: $$($(1)_B)/gpl.sum
	$$(call layout_stage,$(1),gpl,$$($(1)_B)/scan/$(1).odb)

$$($(1)_B)/dpl/$(1).odb: $$($(1)_B)/dpl.sum
	$$(call layout_stage,$(1),dpl,$$($(1)_B)/gpl/$(1).odb)

$$($(1)_B)/views/$(1).lef: $$($(1)_B)/views.sum
	@mkdir -p $$(dir $$@)
	$$(call view_sdc,$$($(1)_SDC),$$(dir $$@)$(1)_view.sdc)
	for corner in slow typical fast; do \
	  SPE_LEVEL=$(1) SPE_STAGE=$$($(1)_VIEW_STAGE) SPE_IN=$$($(1)_B)/$$($(1)_VIEW_STAGE)/$(1).odb SPE_OUT=$$(dir $$@) SPE_SDC=$$(dir $$@)$(1)_view.sdc \
	  SPE_BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" SPE_BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" SPE_CORNER=$$$$corner nice $$(call pnr_run,flow/common/views.tcl,$$(dir $$@)views_$$$$corner.log) \
	  || { tail -20 $$(dir $$@)views_$$$$corner.log; exit 1; }; done
	scripts/check_withdrawn.sh $(WITHDRAWN) $$@

$(1)-picture: $$($(1)_B)/dpl/$(1).odb
	SPE_IN=$$($(1)_B)/dpl/$(1).def SPE_PICTURE=$$($(1)_B)/$(1)_placed_full.png SPE_BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" \
	  QT_QPA_PLATFORM=offscreen nice openroad -no_splash -exit flow/common/picture.tcl > $$($(1)_B)/picture.log 2>&1
	convert $$($(1)_B)/$(1)_placed_full.png -resize 60% -colors 16 $$($(1)_B)/$(1)_placed.png

$(1)-picture-routed: $$($(1)_B)/final/$(1).odb
	SPE_IN=$$($(1)_B)/final/$(1).def SPE_PICTURE=$$($(1)_B)/$(1)_routed_full.png SPE_PICTURE_WIRES=1 SPE_BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" \
	  QT_QPA_PLATFORM=offscreen nice openroad -no_splash -exit flow/common/picture.tcl > $$($(1)_B)/picture_routed.log 2>&1
	convert $$($(1)_B)/$(1)_routed_full.png -resize 60% -colors 16 $$($(1)_B)/$(1)_routed.png

$(1)-check: $$($(1)_B)/dpl/$(1).odb
	scripts/check_withdrawn.sh $(WITHDRAWN) $$($(1)_B)/synth/$(1).v $$($(1)_B)/floorplan/$(1).def $$($(1)_B)/dpl/$(1).def \
	  $$(wildcard $$($(1)_B)/views/$(1).lef)
	$$(if $$($(1)_CHECK),$$(call floorplan_check,$(1),floorplan,flow/$$($(1)_DIR)/settings.tcl))
	$$(if $$($(1)_CHECK),$$(call floorplan_check,$(1),dpl,flow/$$($(1)_DIR)/settings.tcl))
endef

# $(call floorplan_check,LEVEL,STAGE,SETTINGS)
floorplan_check = SPE_IN=$($(1)_B)/$(2)/$(1).odb SPE_STAGE=$(2) SPE_SETTINGS=$(3) \
  $(call pnr_run,$($(1)_CHECK),$($(1)_B)/check_$(2).log) || { grep -E "^FAIL|Error" $($(1)_B)/check_$(2).log; exit 1; }; \
  grep -E "^checked" $($(1)_B)/check_$(2).log

# $(call layout_stage,LEVEL,STAGE,INPUT)
define layout_stage
	@mkdir -p $(dir $@)
	SPE_LEVEL=$(1) SPE_STAGE=$(2) SPE_IN=$(3) SPE_OUT=$(dir $@) SPE_SDC=$($(1)_SDC) \
	  SPE_BLOCK_LEFS="$($(1)_BLOCK_LEFS)" SPE_BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
	  /usr/bin/time -o $(dir $@)$(2).time -f "stage $(2): %e s wall, peak %M kB" \
	  nice $(call pnr_run,flow/$($(1)_DIR)/$(2).tcl,$(dir $@)$(2).log) || { tail -30 $(dir $@)$(2).log; exit 1; }
	@grep -h "^stage" $(dir $@)$(2).log $(dir $@)$(2).time || true
endef

# back end: clock tree, global route, detailed route, repair on the routed metal and the final database,
# each from the one before

# $(call stage_rules,LEVEL,STAGE,PREVIOUS)
define stage_rules
.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_B)/$(2)/$(1).odb

$$($(1)_B)/$(2).sum: $$($(1)_B)/$(3)/$(1).odb FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$($(1)_SDC) $$(call block_views,$(1)) \
	  $$(call stage_scripts,flow/$$($(1)_DIR)/$(2).tcl),$$(LAYOUT_SETTINGS))

$$($(1)_B)/$(2)/$(1).odb: $$($(1)_B)/$(2).sum
	$$(call layout_stage,$(1),$(2),$$($(1)_B)/$(3)/$(1).odb)
endef

# $(call view_sdc,SDC,OUT): the constraints that views are written from, without the boundary's driving
# cells, whose delay the timing model would otherwise count into every arc
view_sdc = grep -v '^ *set_driving_cell' $(1) > $(2)

# every corner of a hardened block's timing views
block_views = $(foreach lib,$($(1)_BLOCK_LIBS),$(lib) $(subst _slow.,_typical.,$(lib)) $(subst _slow.,_fast.,$(lib))) $($(1)_BLOCK_LEFS)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

BACKEND_STAGES := cts:dpl grt:cts drt:grt eco:drt final:eco
$(foreach level,$(LEVELS),$(foreach stage,$(BACKEND_STAGES),\
  $(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage)))))))

# the routed layout against what CI requires: constraints that match, every endpoint timed, legal macros,
# joined supplies, every net routed, no router marker, no negative slack that signoff/pending does not list

# modes as NAME:SDC
level_modes = func:$($(1)_SDC) $(if $(wildcard constraints/$(1)_shift.sdc),shift:constraints/$(1)_shift.sdc)

# $(call route_check,LEVEL,DATABASE,MODE:SDC,LOG,CORNER)
route_check = SPE_LEVEL=$(1) SPE_IN=$(2) SPE_OUT=$(dir $(4)) SPE_MODE=$(word 1,$(subst :, ,$(3))) \
  SPE_SDC=$(word 2,$(subst :, ,$(3))) SPE_CORNER=$(5) SPE_PENDING=signoff/pending \
  SPE_BLOCK_LEFS="$($(1)_BLOCK_LEFS)" SPE_BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
  $(call pnr_run,flow/common/flow_check.tcl,$(4))

define route_check_rules
.PHONY: $(1)-route-check $(1)-gds
# one session for each mode and corner
CHECK_CORNERS := slow typical fast
$(1)-route-check: $$($(1)_B)/final/$(1).odb
	$$(foreach mode,$$(call level_modes,$(1)),$$(foreach corner,$$(CHECK_CORNERS),\
	  $$(call route_check,$(1),$$<,$$(mode),$$($(1)_B)/final/check_$$(word 1,$$(subst :, ,$$(mode)))_$$(corner).log,$$(corner)) \
	  || { grep -E "^FAIL|Error" $$($(1)_B)/final/check_$$(word 1,$$(subst :, ,$$(mode)))_$$(corner).log; exit 1; }; \
	  grep -E "^checked" $$($(1)_B)/final/check_$$(word 1,$$(subst :, ,$$(mode)))_$$(corner).log;))

# GDS from the kit's cells, the partition's own GDS and empty outlines of the SRAMs, which the kit
# ships without a drawing
$(1)-gds: $$($(1)_B)/gds/$(1).gds
$$($(1)_B)/gds/$(1).gds: $$($(1)_B)/final/$(1).odb flow/common/gds_merge.py $$(call block_gds,$(1))
	@mkdir -p $$(dir $$@)
	$$(KLAYOUT_PYTHON) flow/common/gds_merge.py $$($(1)_B)/final/$(1).def $$@ $$(KIT)/KLayout/asap7.lyt \
	  --lef $$(SPE_TECH_LEF) $$(SPE_CELL_LEFS) $$(SPE_MACRO_LEFS) $$($(1)_BLOCK_LEFS) \
	  --gds $$(CELL_GDS) $$(call block_gds,$(1)) --empty 'fakeram*' 'fakeregfile*' > $$(dir $$@)gds.log 2>&1 \
	  || { tail -5 $$(dir $$@)gds.log; exit 1; }
	cat $$(dir $$@)gds.log
endef

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export KLAYOUT_PYTHON
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
# a hardened block's GDS stands beside its views
block_gds = $(foreach lef,$($(1)_BLOCK_LEFS),$(patsubst %/views/,%/gds/,$(dir $(lef)))$(basename $(notdir $(lef))).gds)

$(foreach level,$(LEVELS),$(eval $(call route_check_rules,$(level))))

# what CI holds the partition to
flow-check: spe_scatter-check check-withdrawn check-floorplan-case check-route-case

# withdrawn shape in netlists, DEFs, LEFs and layouts of every level

check-withdrawn:
	! scripts/check_withdrawn.sh $(WITHDRAWN) tests/cases/flow/withdrawn_bad.v
	@mkdir -p $(CHECK_BUILD)
	$(KLAYOUT_PYTHON) tests/cases/flow/withdrawn_bad_gds.py $(CHECK_BUILD)/withdrawn_bad.gds
	! scripts/check_withdrawn.sh $(WITHDRAWN) $(CHECK_BUILD)/withdrawn_bad.gds > $(CHECK_BUILD)/withdrawn_bad_gds.log
	grep "has a cell named $(WITHDRAWN)" $(CHECK_BUILD)/withdrawn_bad_gds.log
	scripts/check_withdrawn.sh $(WITHDRAWN) $(foreach level,$(LEVELS),$(wildcard $($(level)_BUILD)/synth/$(level).v \
	  $($(level)_BUILD)/final/$(level).v $($(level)_BUILD)/*/$(level).def $($(level)_BUILD)/views/$(level).lef \
	  $($(level)_BUILD)/gds/$(level).gds))

# the floorplan check fails on settings that break the plan

check-floorplan-case: spe_scatter-dpl
	! SPE_IN=$(spe_scatter_B)/dpl/spe_scatter.odb SPE_STAGE=dpl SPE_SETTINGS=tests/cases/flow/settings_bad.tcl \
	  $(call pnr_run,$(spe_scatter_CHECK),$(spe_scatter_B)/check_bad_case.log)
	grep -E "^FAIL" $(spe_scatter_B)/check_bad_case.log

# the routed-layout check fails on bad constraints, on a net without wire and on a net named like a cell

check-route-case: $(spe_scatter_B)/final/spe_scatter.odb
	! $(call route_check,spe_scatter,$<,func:tests/cases/flow/route_bad.sdc,$(spe_scatter_B)/final/check_bad_sdc.log,slow)
	grep -E "^FAIL" $(spe_scatter_B)/final/check_bad_sdc.log | cut -c1-160
	SPE_LEVEL=spe_scatter SPE_IN=$< SPE_OUT=$(spe_scatter_B)/final SPE_SDC=$(spe_scatter_SDC) SPE_BLOCK_LEFS= SPE_BLOCK_LIBS= \
	  $(call pnr_run,tests/cases/flow/cut_wire.tcl,$(spe_scatter_B)/final/cut_wire.log)
	! $(call route_check,spe_scatter,$(spe_scatter_B)/final/cut_wire.odb,func:$(spe_scatter_SDC),$(spe_scatter_B)/final/check_cut_wire.log,slow)
	grep -E "^FAIL" $(spe_scatter_B)/final/check_cut_wire.log | cut -c1-160
	grep -q "^FAIL: every net is routed" $(spe_scatter_B)/final/check_cut_wire.log
	grep -q "^FAIL: no net bears an instance's name" $(spe_scatter_B)/final/check_cut_wire.log

.DEFAULT_GOAL := $(flow_default_goal)
