# the project's own simulations, outside the sign-off bench

SIM_DESIGN := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/spe_top.json'))['files']))")
SIM_MODELS := $(wildcard rtl/macro_models/*.v)
LATENCY_BUILD := build/latency
LATENCY_FILES := $(SIM_DESIGN) $(SIM_MODELS) model/spe_model_pkg.sv tests/latency/spe_latency_probes.sv tests/latency/spe_latency_tb.sv

.PHONY: latency latency-fault

$(LATENCY_BUILD)/Vspe_latency_tb: $(LATENCY_FILES)
	@mkdir -p $(LATENCY_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module spe_latency_tb -Mdir $(LATENCY_BUILD) $(LATENCY_FILES) > $(LATENCY_BUILD).log 2>&1 || { tail -30 $(LATENCY_BUILD).log; exit 1; }

# dispatch bound at each partition and the read latency of every memory
latency: $(LATENCY_BUILD)/Vspe_latency_tb
	$< > $(LATENCY_BUILD)/run.log 2>&1 || { tail -20 $(LATENCY_BUILD)/run.log; exit 1; }
	grep -E "FIGURE|LATENCY" $(LATENCY_BUILD)/run.log
	grep -q "LATENCY PASS" $(LATENCY_BUILD)/run.log

# the latency test must fail on a design that skips the repeater stage to P2 and P3
LATENCY_FAULT := build/latency_fault

latency-fault:
	rm -rf $(LATENCY_FAULT) && mkdir -p $(LATENCY_FAULT)
	cp -r rtl model tests designs $(LATENCY_FAULT)/
	cd $(LATENCY_FAULT) && patch -p1 -s < tests/faults/skipped_repeater.patch
	cd $(LATENCY_FAULT) && verilator --binary --timing -j 4 -Wno-fatal --top-module spe_latency_tb -Mdir obj $(LATENCY_FILES) > build.log 2>&1
	! $(LATENCY_FAULT)/obj/Vspe_latency_tb > $(LATENCY_FAULT)/run.log 2>&1
	grep -E "LATENCY FAIL|dispatch" $(LATENCY_FAULT)/run.log | head -5

# the bench's reset checks must fail on an AXI4 master whose valids wait for the reset pipeline
VALIDS_FAULT := build/valids_fault
VALIDS_FAULT_FILES := $(SIM_DESIGN) $(SIM_MODELS) model/spe_model_pkg.sv tb/spe_tb.sv

.PHONY: reset-valids-fault

reset-valids-fault:
	rm -rf $(VALIDS_FAULT) && mkdir -p $(VALIDS_FAULT)
	cp -r rtl model tb tests designs $(VALIDS_FAULT)/
	cd $(VALIDS_FAULT) && patch -p1 -s < tests/faults/ungated_valids.patch
	printf '%s\n' $(VALIDS_FAULT_FILES) > $(VALIDS_FAULT)/files.f
	cd $(VALIDS_FAULT) && $(call sim_run,files.f,spe_tb,1,reset_core.log,+test=reset_core)
	grep -x "BENCH FAIL" $(VALIDS_FAULT)/reset_core.log
	grep -m2 "m_axi_awvalid 1 and m_axi_wvalid 1 at edge R0+0 with core_rst_n low" $(VALIDS_FAULT)/reset_core.log

# the bench with every partition at LANES lanes, the committed RTL unchanged; the rate bounds assume
# 8 lanes, so a bench that fails is recorded, and only a run that ends without a verdict stops the target
LANES ?= 4
LANES_TESTS ?= workload rates
LANES_BUILD = build/lanes/$(LANES)
LANES_FILES := $(SIM_DESIGN) $(SIM_MODELS) model/spe_model_pkg.sv tb/spe_tb.sv

.PHONY: lanes lanes-case

lanes:
	rm -rf $(LANES_BUILD) && mkdir -p $(LANES_BUILD)
	sed 's/spe_pkg::LANES_DEFAULT;/$(LANES);/' tests/lanes/spe_lanes_tb.sv > $(LANES_BUILD)/spe_lanes_tb.sv
	printf '%s\n' $(LANES_FILES) $(LANES_BUILD)/spe_lanes_tb.sv > $(LANES_BUILD)/files.f
	for test in $(LANES_TESTS); do \
	  log=$(LANES_BUILD)/$$test.log; \
	  $(call sim_run,$(LANES_BUILD)/files.f,spe_lanes_tb,1,$$log,+test=$$test) || { tail -5 $$log; exit 1; }; \
	  grep -qx "lanes by partition: $(LANES) $(LANES) $(LANES) $(LANES)" $$log || { echo "$$test: partitions not at $(LANES) lanes"; exit 1; }; \
	  verdict=$$(grep -xE "BENCH (PASS|FAIL)" $$log) || { echo "$$test: no verdict"; tail -5 $$log; exit 1; }; \
	  echo "lanes $(LANES), test $$test: $$verdict, $$(grep -c '^error:' $$log) errors"; \
	  grep -E "^FIGURE link_beats|by partition:" $$log | grep -v "^lanes by"; \
	done | tee $(LANES_BUILD)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# three lanes are outside the partition's range, so the run must end at elaboration
lanes-case:
	! $(MAKE) --no-print-directory lanes LANES=3 LANES_TESTS=workload
	grep "LANES must be 4 to 8" build/lanes/3/workload.log

# held_valid is low only while no context is active or about to be, and the generator reads it only together
# with the context's active flag, so a held_valid stuck high cannot be told apart at any port (top mutant 92)
HELD_VALID_BUILD := build/held_valid
HELD_VALID_FILES := rtl/common/spe_pkg.sv rtl/common/spe_sram_256x64.sv rtl/scatter/spe_scatter_loop_setup.sv \
  rtl/scatter/spe_scatter_generator.sv rtl/scatter/spe_scatter_context_store.sv tests/formal/spe_held_valid_check.sv
# $(call held_valid_prove,LOG): induction from a reset in the first cycle, the context banks' outputs left free
held_valid_prove = yosys -p 'read_verilog -lib rtl/macro_models/fakeram_256x64.v; \
  read_slang --top spe_held_valid_check --single-unit --compat vcs $(HELD_VALID_FILES); proc; flatten; cutpoint -blackbox; \
  chformal -lower; async2sync; dffunmap; opt -fast; sat -tempinduct -prove-asserts -verify -set-at 1 rst_n 0 -maxsteps 4' > $(1) 2>&1

.PHONY: held-valid held-valid-fault

held-valid:
	@mkdir -p $(HELD_VALID_BUILD)
	$(call held_valid_prove,$(HELD_VALID_BUILD)/prove.log) || { tail -20 $(HELD_VALID_BUILD)/prove.log; exit 1; }
	grep -E "proven" $(HELD_VALID_BUILD)/prove.log

# the proof must fail once a first packet no longer sets held_valid
HELD_VALID_FAULT := build/held_valid_fault

held-valid-fault:
	rm -rf $(HELD_VALID_FAULT) && mkdir -p $(HELD_VALID_FAULT)
	cp -r rtl tests $(HELD_VALID_FAULT)/
	cd $(HELD_VALID_FAULT) && patch -p1 -s < tests/faults/held_valid_unset.patch
	cd $(HELD_VALID_FAULT) && ! $(call held_valid_prove,prove.log)
	grep -m1 "model found for base case" $(HELD_VALID_FAULT)/prove.log

# sustained strided puts on one partition, one run for each element size, stride0 and packet length
STRIDED_BUILD := build/strided_rates
STRIDED_FILES := $(SIM_DESIGN) $(SIM_MODELS) model/spe_model_pkg.sv tests/strided/spe_strided_tb.sv
# element bytes:stride0:payload beats
STRIDED_RUNS ?= 8:16:32 8:16:64 8:32:32 8:32:64 8:64:32 8:64:64 8:128:32 8:128:64 4:128:32 4:128:64

.PHONY: strided-rates strided-rates-case

strided-rates:
	rm -rf $(STRIDED_BUILD) && mkdir -p $(STRIDED_BUILD)
	printf '%s\n' $(STRIDED_FILES) > $(STRIDED_BUILD)/files.f
	for run in $(STRIDED_RUNS); do \
	  IFS=: read element stride beats <<< "$$run"; \
	  log=$(STRIDED_BUILD)/e$${element}_s$${stride}_n$${beats}.log; \
	  $(call sim_run,$(STRIDED_BUILD)/files.f,spe_strided_tb,1,$$log,+element=$$element +stride=$$stride +beats=$$beats) \
	    || { tail -5 $$log; exit 1; }; \
	  grep -qx "STRIDED PASS" $$log || { echo "$$run: no pass"; grep -E "^error|^STRIDED" $$log; exit 1; }; \
	  grep "^FIGURE strided_rate" $$log || { echo "$$run: no figure"; exit 1; }; \
	done | tee $(STRIDED_BUILD)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# a stride0 that is not a multiple of the element size drops every packet, so the run must fail
strided-rates-case:
	! $(MAKE) --no-print-directory strided-rates STRIDED_RUNS=8:12:32 STRIDED_BUILD=build/strided_rates_case
	grep "ERR_ALIGN" build/strided_rates_case/e8_s12_n32.log
