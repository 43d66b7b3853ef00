EQUIVALENCE_BUILD ?= build/eq
EQUIVALENCE_LEVELS ?= spe_scatter spe_top

# clocks, and the test inputs that are held low so that only the function is compared
spe_scatter_CLOCKS := core_clk
spe_scatter_HELD_LOW := scan_en
spe_top_CLOCKS := core_clk hclk
spe_top_HELD_LOW := scan_en test_mode

# the chains are stitched in layout, so scan_out is left out on both sides
SCAN_OUTPUTS := scan_out
EQUIVALENCE_LIBS := $(SPE_LIBS_SLOW) $(SPE_MACRO_LIBS)

.PHONY: equivalence equivalence-fault

equivalence: $(EQUIVALENCE_LEVELS:%=equivalence-%)

# what a job reads besides its netlist and reference, and the settings that it is written with
equivalence_inputs = $(wildcard $($(1)_B)/synth/stages/*) $(EQUIVALENCE_LIBS) $($(1)_BLOCK_LIBS) tools/eqcheck/job.py
equivalence_settings = $($(1)_B)/synth/stages $($(1)_CLOCKS) $($(1)_HELD_LOW)

# $(call equivalence_check,LEVEL,CHECK,NETLIST[,REFERENCE]): the job in EQUIVALENCE_BUILD/LEVEL/CHECK, which
# must pass; the reference is the RTL's, with the stages of synthesis as hints, or a netlist of the flow
define equivalence_check
	rm -f $@
	$(call equivalence_job,$(@D),$(1),$(if $(4),$(4),$($(1)_EQ)/reference/$(1).v),$(3),$(if $(4),none,$($(1)_B)/synth/stages),$($(1)_CLOCKS),$($(1)_HELD_LOW),$(EQUIVALENCE_LIBS) $($(1)_BLOCK_LIBS))
	$(call eqcheck_run,$(@D)) || { $(call equivalence_summary,$(1)-$(2),$(@D)); tail -5 $(@D)/check.log; \
	  $(call equivalence_listed,equivalence_$(1)_$(2)) || exit 1; \
	  echo "OPEN equivalence_$(1)_$(2): listed in $(EQUIVALENCE_PENDING)" | tee $@; exit 0; }
	$(call equivalence_summary,$(1)-$(2),$(@D)) | tee $@
endef

# a check that ends without a proof fails unless its key is the first word of a row of the open items
EQUIVALENCE_PENDING ?=
equivalence_listed = test -n "$(EQUIVALENCE_PENDING)" && grep -q "^$(1)[[:space:]]" $(EQUIVALENCE_PENDING)

# $(call equivalence_rules,LEVEL)
define equivalence_rules
$(1)_EQ := $(EQUIVALENCE_BUILD)/$(1)
# the last database of the level, as far as its stage scripts go
$(1)_EQUIVALENCE_DB ?= $$($(1)_B)/$$(if $$(wildcard flow/$$($(1)_DIR)/final.tcl),final,dpl)/$(1).odb
# the placed database, which the RTL is compared with
$(1)_PLACED_DB ?= $$($(1)_B)/dpl/$(1).odb

.PHONY: equivalence-$(1) equivalence-$(1)-synth

equivalence-$(1): $$($(1)_EQ)/placed/verdict.txt $$($(1)_EQ)/layout/verdict.txt
equivalence-$(1)-synth: $$($(1)_EQ)/synth/verdict.txt

# Copies follow the sha256 and path of their source instead of its date, because the build folder and the
# database can change on the command line and a source given to make -o never looks newer than an old copy.
$$($(1)_EQ)/reference/rtl.sum: FORCE
	$$(call content_sum,$$($(1)_RTL) $$(EQUIVALENCE_LIBS),$$($(1)_RTL) $$(EQUIVALENCE_LIBS) $$($(1)_BLACKBOXES) $$(SCAN_OUTPUTS))

$$($(1)_EQ)/reference/$(1).v: $$($(1)_EQ)/reference/rtl.sum
	$$(call synth_reference,$(1),$$@,$$($(1)_RTL),$$(EQUIVALENCE_LIBS),$$($(1)_BLACKBOXES),$$(SCAN_OUTPUTS)) > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }

$$($(1)_EQ)/synth/netlist.sum: $$($(1)_B)/synth/$(1).v FORCE
	$$(call content_sum,$$<,$$<)

$$($(1)_EQ)/synth/$(1).v: $$($(1)_EQ)/synth/netlist.sum
	$$(call equivalence_drop_outputs,$$($(1)_B)/synth/$(1).v,$$@,$(1),$$(SCAN_OUTPUTS))

# The last netlist of the layout is compared with the placed one, gate to gate, and the placed one with the
# RTL: together they prove the last netlist equal to the RTL. Layout adds clock trees, copies of clock gates,
# repair and hold buffers and restitched chains, behind which the checker finds no pairing with the RTL's
# registers in its budget, while registers keep their names from placement on.
$$($(1)_EQ)/placed/database.sum: $$($(1)_PLACED_DB) FORCE
	$$(call content_sum,$$<,$$<)

$$($(1)_EQ)/placed/$(1)_full.v: $$($(1)_EQ)/placed/database.sum
	$$(call equivalence_netlist,$$($(1)_PLACED_DB),$$@,$$(dir $$@)netlist.log) || { tail -20 $$(dir $$@)netlist.log; exit 1; }

$$($(1)_EQ)/placed/$(1).v: $$($(1)_EQ)/placed/$(1)_full.v
	$$(call equivalence_drop_outputs,$$<,$$@,$(1),$$(SCAN_OUTPUTS))

$$($(1)_EQ)/placed/job.sum: $$($(1)_EQ)/placed/$(1).v $$($(1)_EQ)/reference/$(1).v FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$(call equivalence_inputs,$(1)),$$(call equivalence_settings,$(1)))

$$($(1)_EQ)/placed/verdict.txt: $$($(1)_EQ)/placed/job.sum
	$$(call equivalence_check,$(1),placed,$$($(1)_EQ)/placed/$(1).v)

$$($(1)_EQ)/layout/database.sum: $$($(1)_EQUIVALENCE_DB) FORCE
	$$(call content_sum,$$<,$$<)

$$($(1)_EQ)/layout/$(1)_full.v: $$($(1)_EQ)/layout/database.sum
	$$(call equivalence_netlist,$$($(1)_EQUIVALENCE_DB),$$@,$$(dir $$@)netlist.log) || { tail -20 $$(dir $$@)netlist.log; exit 1; }

$$($(1)_EQ)/layout/$(1).v: $$($(1)_EQ)/layout/$(1)_full.v
	$$(call equivalence_drop_outputs,$$<,$$@,$(1),$$(SCAN_OUTPUTS))

$$($(1)_EQ)/layout/job.sum: $$($(1)_EQ)/layout/$(1).v $$($(1)_EQ)/placed/$(1).v FORCE
	$$(call content_sum,$$(filter-out FORCE,$$^) $$(EQUIVALENCE_LIBS) $$($(1)_BLOCK_LIBS) tools/eqcheck/job.py,gate $$($(1)_CLOCKS) $$($(1)_HELD_LOW))

$$($(1)_EQ)/layout/verdict.txt: $$($(1)_EQ)/layout/job.sum
	$$(call equivalence_check,$(1),layout,$$($(1)_EQ)/layout/$(1).v,$$($(1)_EQ)/placed/$(1).v)
endef

$(foreach level,$(EQUIVALENCE_LEVELS),$(eval $(call equivalence_rules,$(level))))

# each of the two checks must find one gate changed from AND to OR: in the placed netlist against the RTL,
# and in the last netlist against the placed one
EQUIVALENCE_FAULT := $(EQUIVALENCE_BUILD)/spe_top/fault

equivalence-fault: $(spe_top_EQ)/placed/spe_top.v $(spe_top_EQ)/layout/spe_top.v $(spe_top_EQ)/reference/spe_top.v
	@mkdir -p $(EQUIVALENCE_FAULT)/placed $(EQUIVALENCE_FAULT)/layout
	$(call equivalence_change_gate,$(spe_top_EQ)/placed/spe_top.v,$(EQUIVALENCE_FAULT)/placed/spe_top.v,AND2x2_ASAP7_75t_L,OR2x2_ASAP7_75t_L)
	$(call equivalence_job,$(EQUIVALENCE_FAULT)/placed,spe_top,$(spe_top_EQ)/reference/spe_top.v,$(EQUIVALENCE_FAULT)/placed/spe_top.v,$(spe_top_B)/synth/stages,$(spe_top_CLOCKS),$(spe_top_HELD_LOW),$(EQUIVALENCE_LIBS) $(spe_top_BLOCK_LIBS))
	$(call eqcheck_run,$(EQUIVALENCE_FAULT)/placed); test $$? -eq $(EQUIVALENCE_DIFFERENT) \
	  || { $(call equivalence_summary,spe_top-fault-placed,$(EQUIVALENCE_FAULT)/placed); echo "the changed gate was not found"; exit 1; }
	$(call equivalence_summary,spe_top-fault-placed,$(EQUIVALENCE_FAULT)/placed)
	$(call equivalence_change_gate,$(spe_top_EQ)/layout/spe_top.v,$(EQUIVALENCE_FAULT)/layout/spe_top.v,AND2x2_ASAP7_75t_L,OR2x2_ASAP7_75t_L)
	$(call equivalence_job,$(EQUIVALENCE_FAULT)/layout,spe_top,$(spe_top_EQ)/placed/spe_top.v,$(EQUIVALENCE_FAULT)/layout/spe_top.v,none,$(spe_top_CLOCKS),$(spe_top_HELD_LOW),$(EQUIVALENCE_LIBS) $(spe_top_BLOCK_LIBS))
	$(call eqcheck_run,$(EQUIVALENCE_FAULT)/layout); test $$? -eq $(EQUIVALENCE_DIFFERENT) \
	  || { $(call equivalence_summary,spe_top-fault-layout,$(EQUIVALENCE_FAULT)/layout); echo "the changed gate was not found"; exit 1; }
	$(call equivalence_summary,spe_top-fault-layout,$(EQUIVALENCE_FAULT)/layout)
