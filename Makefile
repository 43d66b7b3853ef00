SHELL := bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/analysis.mk
include flow/handoff.mk
include flow/clock_slew.mk
include tests/netlist.mk
-include model/murphi/model.mk
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): | model-setup
-include tests/tests.mk
include tests/equivalence.mk
-include tests/coverage.mk

SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
CHECK_LEVELS := spe_scatter spe_top

.PHONY: all ci function early checks signoff signoff-spe_scatter signoff-spe_top model-setup

# the model checker is a Debian package, needed only by make model
model-setup:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

all: spe_scatter spe_scatter-views spe_scatter-gds spe_top spe_top-gds

# function checks of both levels, each in its own folder
function: $(CHECK_LEVELS:%=function-%)

function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/$*.function

# constraints and taps on the placed layout of each level
early: spe_scatter spe_top
	$(SIGNOFF) run signoff/spe_scatter.toml -j $(SIGNOFF_JOBS) --early $(spe_scatter_BUILD)/dpl/spe_scatter.def
	$(SIGNOFF) run signoff/spe_top.toml -j $(SIGNOFF_JOBS) --early $(spe_top_BUILD)/dpl/spe_top.def

# the project's own checks on the layout
checks: spe_scatter-check spe_top-check check-withdrawn check-floorplan-case check-route-case top-check-case layout-figures layout-figures-case \
  scan-sim scan-sim-fault x-check x-check-fault latency-netlist latency-netlist-fault check-handoff-sdc-case flat-timing-case check-power-sources \
  check-power-sources-case clock-slew-case
	$(MAKE) top-check flat-timing SPE_PENDING=signoff/pending
	$(MAKE) clock-slew

# the function checks of both levels run beside the layout flow and the checks, on cores of their own
CI_SIGNOFF_JOBS ?= 4
ci: kit
	@mkdir -p build/signoff
	$(MAKE) function-spe_scatter SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) > build/signoff/function_spe_scatter.log 2>&1 & scatter=$$!; \
	$(MAKE) function-spe_top SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) > build/signoff/function_spe_top.log 2>&1 & top=$$!; \
	$(MAKE) all early checks latency latency-fault reset-valids-fault equivalence-fault; status=$$?; \
	wait $$scatter || status=1; wait $$top || status=1; \
	grep -hE "^(PASS|FAIL|OPEN|SIGNOFF)|^ +fail " build/signoff/function_spe_scatter.log build/signoff/function_spe_top.log; \
	exit $$status
	$(MAKE) equivalence EQUIVALENCE_PENDING=signoff/pending

# one whole sign-off at a time; the partition's (about 110,000 cells) fits the machine's memory at 4 jobs
SIGNOFF_PARTITION_JOBS ?= 4
# flags of both whole runs: --release applies the release bars, under which an open item fails
SIGNOFF_RUN_FLAGS ?=
# a level that fails leaves a mark, so that the top and the project's scripts still run; signoff fails at the end
# the rebuilt check compares the committed views with the hand-off's copies
signoff-spe_scatter: spe_scatter spe_scatter-views spe_scatter-gds $(spe_scatter_HANDOFF)/spe_scatter.lef
	@mkdir -p build/signoff && rm -f build/signoff/spe_scatter.failed
	$(SIGNOFF) run signoff/spe_scatter.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_PARTITION_JOBS) --out build/signoff/spe_scatter.full \
	  || touch build/signoff/spe_scatter.failed

signoff-spe_top: spe_top spe_top-gds signoff-spe_scatter $(spe_top_HANDOFF)/spe_top.lef $(spe_top_HANDOFF)/spe_top_pins.csv
	@mkdir -p build/signoff && rm -f build/signoff/spe_top.failed
	$(SIGNOFF) run signoff/spe_top.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/spe_top.full \
	  || touch build/signoff/spe_top.failed

signoff: signoff-spe_top checks
	@if ls build/signoff/*.failed > /dev/null 2>&1; then echo "sign-off failed: $$(ls build/signoff/*.failed)"; exit 1; fi
