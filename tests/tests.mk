# the project's own simulations, outside the sign-off bench

SIM_DESIGN := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/spe_top.json'))['files']))")
SIM_MODELS := $(wildcard rtl/macro_models/*.v)
LATENCY_BUILD := build/latency
LATENCY_FILES := $(SIM_DESIGN) $(SIM_MODELS) model/spe_model_pkg.sv tests/latency/spe_latency_tb.sv

.PHONY: latency

$(LATENCY_BUILD)/Vspe_latency_tb: $(LATENCY_FILES)
	@mkdir -p $(LATENCY_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module spe_latency_tb -Mdir $(LATENCY_BUILD) $(LATENCY_FILES) > $(LATENCY_BUILD).log 2>&1 || { tail -30 $(LATENCY_BUILD).log; exit 1; }

# dispatch bound at each partition and the read latency of every memory
latency: $(LATENCY_BUILD)/Vspe_latency_tb
	$< > $(LATENCY_BUILD)/run.log 2>&1 || { tail -20 $(LATENCY_BUILD)/run.log; exit 1; }
	grep -E "FIGURE|LATENCY" $(LATENCY_BUILD)/run.log
	grep -q "LATENCY PASS" $(LATENCY_BUILD)/run.log
