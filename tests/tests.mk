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
