# line and branch coverage of both levels over every run of the bench

COVERAGE_BUILD ?= build/coverage
COVERAGE_THREADS ?= 4
COVERAGE_DESIGN := designs/spe_top.json
COVERAGE_FILES := $(shell python3 -c "import json; d = json.load(open('$(COVERAGE_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
COVERAGE_MODELS := $(wildcard rtl/macro_models/*.v)
COVERAGE_BENCH := $(COVERAGE_BUILD)/obj/Vspe_tb

.PHONY: coverage coverage-case

# The team's simulator builds no coverage counts (tools/README.rst), so the bench is built
# here with Verilator itself.
$(COVERAGE_BENCH): $(COVERAGE_FILES) $(COVERAGE_MODELS)
	@mkdir -p $(COVERAGE_BUILD)
	verilator --binary --timing --coverage-line -j $(COVERAGE_THREADS) -Wno-fatal --top-module spe_tb \
	  -Mdir $(COVERAGE_BUILD)/obj $(COVERAGE_MODELS) $(COVERAGE_FILES) > $(COVERAGE_BUILD)/build.log 2>&1 \
	  || { tail -30 $(COVERAGE_BUILD)/build.log; exit 1; }

# every run of the design description, each into its own data file; a run that fails stops the target
coverage: $(COVERAGE_BENCH)
	rm -f $(COVERAGE_BUILD)/runs/*.dat $(COVERAGE_BUILD)/runs/*.log
	@mkdir -p $(COVERAGE_BUILD)/runs
	python3 -c "import json; print('\n'.join(json.load(open('$(COVERAGE_DESIGN)'))['bench']['plusargs']))" > $(COVERAGE_BUILD)/runs/plusargs.txt
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  $(COVERAGE_BENCH) +verilator+seed+1 $$arguments +period_ns=0.711 \
	    +verilator+coverage+file+$(COVERAGE_BUILD)/runs/$$name.dat > $(COVERAGE_BUILD)/runs/$$name.log 2>&1 \
	    && grep -qx "BENCH PASS" $(COVERAGE_BUILD)/runs/$$name.log \
	    && ! grep -q "BENCH FAIL" $(COVERAGE_BUILD)/runs/$$name.log \
	    || { echo "coverage run $$name failed"; tail -5 $(COVERAGE_BUILD)/runs/$$name.log; exit 1; }; \
	  echo "coverage run $$name passed"; \
	done < $(COVERAGE_BUILD)/runs/plusargs.txt
	test $$(ls $(COVERAGE_BUILD)/runs/*.dat | wc -l) -eq $$(wc -l < $(COVERAGE_BUILD)/runs/plusargs.txt)
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/runs/*.dat
	python3 tests/coverage/coverage_report.py --uncovered $(COVERAGE_BUILD)/uncovered.txt $(COVERAGE_BUILD)/merged.dat

# the report must fail on data that holds no point of the RTL
coverage-case:
	@mkdir -p $(COVERAGE_BUILD)/case
	printf "# SystemC::Coverage-3\nC '\001f\002tb/spe_tb.sv\001l\00210\001n\0021\001t\002line\001page\002v_line/spe_tb\001o\002block\001S\00210\001h\002spe_tb' 1\n" \
	  > $(COVERAGE_BUILD)/case/bench_only.dat
	! python3 tests/coverage/coverage_report.py --uncovered $(COVERAGE_BUILD)/case/uncovered.txt \
	  $(COVERAGE_BUILD)/case/bench_only.dat 2> $(COVERAGE_BUILD)/case/report.log
	grep "no line or branch points in the top RTL" $(COVERAGE_BUILD)/case/report.log
