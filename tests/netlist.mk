# scan shift and four-state reset simulation of the layout netlists

NETLIST_BUILD := build/nl
NETLIST_CELLS := $(NETLIST_BUILD)/cells
NETLIST_FAULTS := $(NETLIST_BUILD)/faults

# the databases that the netlists come from: the last of each level's flow, after routing and the ECO stage
spe_scatter_NETLIST_DB ?= $(spe_scatter_BUILD)/final/spe_scatter.odb
spe_top_NETLIST_DB ?= $(spe_top_BUILD)/final/spe_top.odb

.PHONY: netlists scan-sim scan-sim-fault x-check x-check-fault

netlists: $(NETLIST_BUILD)/spe_scatter.v $(NETLIST_BUILD)/spe_top.v

$(NETLIST_BUILD)/spe_scatter.v: $(spe_scatter_NETLIST_DB) tests/scan/write_netlist.tcl
	@mkdir -p $(NETLIST_BUILD)
	SPE_IN=$< SPE_OUT=$@ nice $(call pnr_run,tests/scan/write_netlist.tcl,$(NETLIST_BUILD)/spe_scatter_write.log) \
	  || { tail -5 $(NETLIST_BUILD)/spe_scatter_write.log; exit 1; }

$(NETLIST_BUILD)/spe_top.v: $(spe_top_NETLIST_DB) tests/scan/write_netlist.tcl
	@mkdir -p $(NETLIST_BUILD)
	SPE_IN=$< SPE_OUT=$@ nice $(call pnr_run,tests/scan/write_netlist.tcl,$(NETLIST_BUILD)/spe_top_write.log) \
	  || { tail -5 $(NETLIST_BUILD)/spe_top_write.log; exit 1; }

# cell models: the kit models the regular threshold only, and the layout uses the same cells in L and
# SL, so a run-time copy is renamed for each; the project's own clock gate model replaces the kit's
$(NETLIST_CELLS)/.made: $(KIT)/.made
	rm -rf $(NETLIST_CELLS) && mkdir -p $(NETLIST_CELLS)
	for threshold in L SL; do \
	  for model in $(KIT)/verilog/stdcell/asap7sc7p5t_*.v $(KIT)/verilog/stdcell/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$model > $(NETLIST_CELLS)/$$(basename $$model .v)_$$threshold.v; \
	  done; \
	done
	sed -i '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' $(NETLIST_CELLS)/asap7sc7p5t_SEQ_*_L.v
	touch $@

NETLIST_MODELS = $(sort $(wildcard $(NETLIST_CELLS)/*.v)) $(wildcard rtl/macro_models/*.v)

# $(call file_list,LIST,FILES...): tests first, so that their timescale is the finest
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# $(call scan_run,LEVEL,NETLISTS,CLOCK SPANS,FOLDER): trace, then simulate even when the trace fails
define scan_run
	@rm -rf $(4) && mkdir -p $(4)
	@status=0; \
	python3 tests/scan/scan_chains.py --top $(1) --models $(NETLIST_MODELS) $(3) --out $(4)/chains.txt $(2) \
	  > $(4)/chains.log 2>&1 || status=1; \
	grep -E "BROKEN|^netlist [^c]" $(4)/chains.log || tail -5 $(4)/chains.log; \
	$(call file_list,$(4)/files.f,+chains=$(4)/chains.txt tests/scan/$(1)_scan_tb.sv tests/scan/spe_scan_check.sv \
	  $(NETLIST_MODELS) $(2)); \
	nice $(call sim_netlist_run,$(4)/files.f,$(1)_scan_tb,1,$(4)/sim.log) || status=1; \
	grep -E "^scan chain|SCAN (PASS|FAIL)" $(4)/sim.log || tail -20 $(4)/sim.log; \
	echo $$status > $(4)/status
endef

scan-sim: $(NETLIST_BUILD)/spe_scatter.v $(NETLIST_BUILD)/spe_top.v $(NETLIST_CELLS)/.made
	$(call scan_run,spe_scatter,$(NETLIST_BUILD)/spe_scatter.v,--clock core_clk:0-7,$(NETLIST_BUILD)/scan_spe_scatter)
	$(call scan_run,spe_top,$(NETLIST_BUILD)/spe_top.v $(NETLIST_BUILD)/spe_scatter.v,--clock core_clk:0-36 --clock hclk:37-37,$(NETLIST_BUILD)/scan_spe_top)
	@test $$(cat $(NETLIST_BUILD)/scan_spe_scatter/status) = 0 && test $$(cat $(NETLIST_BUILD)/scan_spe_top/status) = 0

# the same checks must fail on a partition whose chain 2 takes its scan input from the middle of chain 5
scan-sim-fault: $(NETLIST_BUILD)/spe_scatter.v $(NETLIST_CELLS)/.made
	@mkdir -p $(NETLIST_FAULTS)
	@python3 tests/scan/cross_chains.py --models $(NETLIST_MODELS) --from 5 --to 2 $(NETLIST_BUILD)/spe_scatter.v $(NETLIST_FAULTS)/spe_scatter_crossed.v
	$(call scan_run,spe_scatter,$(NETLIST_FAULTS)/spe_scatter_crossed.v,--clock core_clk:0-7,$(NETLIST_FAULTS)/scan_crossed)
	@test $$(cat $(NETLIST_FAULTS)/scan_crossed/status) = 1
	@grep -q "chain 2: .*BROKEN" $(NETLIST_FAULTS)/scan_crossed/chains.log
	@grep -q "^scan chain 2: .*FAIL.*walking one out of place.*pattern corrupted" $(NETLIST_FAULTS)/scan_crossed/sim.log
	@echo "scan-sim-fault: the crossed chain fails in the trace and in the simulation"

# $(call xcheck_run,LEVEL,NETLISTS,FOLDER)
define xcheck_run
	@rm -rf $(3)
	@$(call file_list,$(3)/files.f,tests/xcheck/$(1)_xcheck_tb.sv tests/xcheck/spe_xcheck_partition.sv \
	  tests/xcheck/spe_xcheck_watch.sv $(NETLIST_MODELS) $(2))
	@status=0; \
	nice $(call sim_netlist_run,$(3)/files.f,$(1)_xcheck_tb,1,$(3)/sim.log) || status=1; \
	grep -E "^xcheck|XCHECK (PASS|FAIL)" $(3)/sim.log || tail -20 $(3)/sim.log; \
	echo $$status > $(3)/status
endef

x-check: $(NETLIST_BUILD)/spe_scatter.v $(NETLIST_BUILD)/spe_top.v $(NETLIST_CELLS)/.made
	$(call xcheck_run,spe_scatter,$(NETLIST_BUILD)/spe_scatter.v,$(NETLIST_BUILD)/xcheck_spe_scatter)
	$(call xcheck_run,spe_top,$(NETLIST_BUILD)/spe_top.v $(NETLIST_BUILD)/spe_scatter.v,$(NETLIST_BUILD)/xcheck_spe_top)
	@test $$(cat $(NETLIST_BUILD)/xcheck_spe_scatter/status) = 0 && test $$(cat $(NETLIST_BUILD)/xcheck_spe_top/status) = 0

# the check must fail where one flop has lost its reset: in the partition the low bit of the input FIFO's
# count, and at the top the AXI4 address valid register, both of which hold their value while idle (the
# FIFO's head flag, used before, is loaded during reset in the repaired partition's netlist); in the routed
# top up to five hold buffers stand in front of that register, so the search for its reset gate goes 8
# levels deep
x-check-fault: $(NETLIST_BUILD)/spe_scatter.v $(NETLIST_BUILD)/spe_top.v $(NETLIST_CELLS)/.made
	@mkdir -p $(NETLIST_FAULTS)
	@python3 tests/xcheck/remove_reset.py --models $(NETLIST_MODELS) --flop 'u_input_fifo.count[0]' --reset rst_n \
	  $(NETLIST_BUILD)/spe_scatter.v $(NETLIST_FAULTS)/spe_scatter_no_reset.v
	$(call xcheck_run,spe_scatter,$(NETLIST_FAULTS)/spe_scatter_no_reset.v,$(NETLIST_FAULTS)/xcheck_scatter_no_reset)
	@python3 tests/xcheck/remove_reset.py --models $(NETLIST_MODELS) --blocks $(NETLIST_BUILD)/spe_scatter.v --depth 8 \
	  --flop u_axi_master.aw_valid_q --reset u_axi_master.reset_n_q $(NETLIST_BUILD)/spe_top.v $(NETLIST_FAULTS)/spe_top_no_reset.v
	$(call xcheck_run,spe_top,$(NETLIST_FAULTS)/spe_top_no_reset.v $(NETLIST_BUILD)/spe_scatter.v,$(NETLIST_FAULTS)/xcheck_top_no_reset)
	@test $$(cat $(NETLIST_FAULTS)/xcheck_scatter_no_reset/status) = 1 && test $$(cat $(NETLIST_FAULTS)/xcheck_top_no_reset/status) = 1
	@grep -q "^xcheck spe_scatter credit_return: unknown at the end" $(NETLIST_FAULTS)/xcheck_scatter_no_reset/sim.log
	@grep -q "^xcheck spe_top m_axi_awvalid: unknown at the end" $(NETLIST_FAULTS)/xcheck_top_no_reset/sim.log
	@echo "x-check-fault: credit_return of the partition and m_axi_awvalid of the top stay unknown without their resets"

# the latency test on the routed netlists of both levels, watching the flops and macro pins that the layout
# named after the registers of the RTL
LATENCY_NETLIST := $(NETLIST_BUILD)/latency
.PHONY: latency-netlist latency-netlist-fault

latency-netlist: $(NETLIST_BUILD)/spe_scatter.v $(NETLIST_BUILD)/spe_top.v $(NETLIST_CELLS)/.made tests/latency/netlist_probes.py
	@rm -rf $(LATENCY_NETLIST) && mkdir -p $(LATENCY_NETLIST)
	python3 tests/latency/netlist_probes.py --top $(NETLIST_BUILD)/spe_top.v --partition $(NETLIST_BUILD)/spe_scatter.v \
	  --out $(LATENCY_NETLIST)/spe_latency_probes.sv
	@$(call file_list,$(LATENCY_NETLIST)/files.f,rtl/common/spe_pkg.sv model/spe_model_pkg.sv tests/latency/spe_latency_tb.sv \
	  $(LATENCY_NETLIST)/spe_latency_probes.sv $(NETLIST_MODELS) $(NETLIST_BUILD)/spe_top.v $(NETLIST_BUILD)/spe_scatter.v)
	nice $(call sim_netlist_run,$(LATENCY_NETLIST)/files.f,spe_latency_tb,1,$(LATENCY_NETLIST)/sim.log) \
	  || { tail -20 $(LATENCY_NETLIST)/sim.log; exit 1; }
	grep -E "FIGURE|LATENCY" $(LATENCY_NETLIST)/sim.log
	grep -q "LATENCY PASS" $(LATENCY_NETLIST)/sim.log

# the same test must fail on a top whose bus valid to P2 is cut
latency-netlist-fault: $(NETLIST_BUILD)/spe_scatter.v $(NETLIST_BUILD)/spe_top.v $(NETLIST_CELLS)/.made tests/latency/netlist_probes.py
	@rm -rf $(NETLIST_FAULTS)/latency && mkdir -p $(NETLIST_FAULTS)/latency
	python3 tests/latency/tie_pin.py $(NETLIST_BUILD)/spe_top.v $(NETLIST_FAULTS)/latency/spe_top_cut.v u_scatter_2 bus_valid "1'b0"
	python3 tests/latency/netlist_probes.py --top $(NETLIST_FAULTS)/latency/spe_top_cut.v --partition $(NETLIST_BUILD)/spe_scatter.v \
	  --out $(NETLIST_FAULTS)/latency/spe_latency_probes.sv
	@$(call file_list,$(NETLIST_FAULTS)/latency/files.f,rtl/common/spe_pkg.sv model/spe_model_pkg.sv tests/latency/spe_latency_tb.sv \
	  $(NETLIST_FAULTS)/latency/spe_latency_probes.sv $(NETLIST_MODELS) $(NETLIST_FAULTS)/latency/spe_top_cut.v $(NETLIST_BUILD)/spe_scatter.v)
	! nice $(call sim_netlist_run,$(NETLIST_FAULTS)/latency/files.f,spe_latency_tb,1,$(NETLIST_FAULTS)/latency/sim.log)
	grep -E "^error: .*P2: descriptor in the input register" $(NETLIST_FAULTS)/latency/sim.log
