# Vidalia-RCU build

SHELL := /bin/bash

include tools/tools.mk
include tools/equiv.mk
include flow/flow.mk

SIGNOFF_CONFIG := signoff/vidalia_rcu.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all model lint bench mutants coverage early ci signoff

all: place

# Protocol models, outside CI (the model checker is Debian's rumur)
model:
	command -v rumur >/dev/null || apt-get install -y -q rumur
	model/murphi/run_models.sh

# Lint the RTL with the macro models and the kit's cell models
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module vidalia_rcu scripts/lint.vlt \
		$$(cat rtl/rtl.f) rtl/macros/*.sv -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		-v $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v

# Testbench, mutants and coverage through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Constraints and taps on the placed design
early: $(FLOW_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# Own checks of the targets that the sign-off command does not measure
CHECK_STAGE   ?= 6_final
CHECK_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE).v
CHECK_DEF     ?= $(FLOW_DIR)/$(CHECK_STAGE).def
VIEWER_RUN     = $(VIEWER) -no_splash -exit -threads 4

.PHONY: checks fourstate scan-shift collar-depth slvt-share clock-tree pins

checks: fourstate scan-shift collar-depth slvt-share clock-tree pins check-floorplan

fourstate:
	scripts/fourstate/run.py

scan-shift:
	SCAN_NETLIST=$(CHECK_NETLIST) SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt scripts/scan_shift/run.py

collar-depth:
	COLLAR_INPUT=$(CHECK_NETLIST) $(VIEWER_RUN) scripts/collar_depth.tcl

slvt-share:
	SLVT_INPUT=$(CHECK_NETLIST) $(VIEWER_RUN) scripts/slvt_share.tcl

# The sign-off run's parasitics; its extraction rules serve both corners.
CHECK_SPEF ?= $(SIGNOFF_OUT)/whole/parasitics/SS.spef

# Insertion delay and skew at SS and FF. The sign-off clocks check judges clock-pin slew at TT and the port
# registers at every corner, so no typical pass is run.
CLOCK_TREE_CORNERS ?= slow fast

clock-tree:
	@set -e; for corner in $(CLOCK_TREE_CORNERS); do \
		echo "clock-tree: $$corner corner"; \
		CLOCK_TREE_CORNER=$$corner CLOCK_TREE_INPUT=$(CHECK_DEF) CLOCK_TREE_SPEF=$(CHECK_SPEF) \
			$(VIEWER_RUN) scripts/clock_tree.tcl; \
	done

pins:
	PINS_DEF=$(CHECK_DEF) $(VIEWER_RUN) scripts/pins.tcl

# Slack and router DRC of each routed stage, against the open items of signoff/pending
# The gates build nothing, so that they can judge a copy of a built flow folder.
GATE_PENDING ?= signoff/pending

.PHONY: route-gate final-gate gate-cases
route-gate final-gate: %-gate:
	scripts/flow_gate.py 6_$* --flow $(FLOW_DIR) --pending $(GATE_PENDING)

# The gate on good and damaged copies of its inputs
gate-cases:
	tests/cases/flow_gate/run.py

# Read-back of the hand-off views in fresh tool sessions, against the whole sign-off run's timing reports
# READBACK_ONLY picks reads (timing liberty lef scan gds); the timing read needs a sign-off run's timing folder.
READBACK_OUT     ?= build/readback
READBACK_SIGNOFF ?= $(SIGNOFF_OUT)/whole
READBACK_ONLY    ?=
READBACK_THREADS ?= 4

.PHONY: readback
readback:
	scripts/readback/readback.py $(VIEW_DIR) $(FLOW_DIR) --signoff $(READBACK_SIGNOFF) --out $(READBACK_OUT) \
		--threads $(READBACK_THREADS) $(if $(READBACK_ONLY),--only $(READBACK_ONLY))

# Continuous integration: the README's test command
# CI builds the flow through the timing ECO, and the scan shift and the proof take that stage's netlist. Both
# gates run last, the second even when the first fails, so that one run shows every miss.
CI_STAGE := 6_final

.PHONY: ci ci-function ci-flow ci-scan-shift ci-equiv ci-gates

ci: gate-cases ci-function ci-flow early check-floorplan ci-scan-shift ci-equiv ci-gates

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function

ci-flow:
	$(MAKE) final route-timing final-timing

# Scan shift through every chain of the last netlist that CI builds
ci-scan-shift:
	$(MAKE) scan-shift CHECK_STAGE=$(CI_STAGE)

# The last netlist that CI builds against the RTL
ci-equiv:
	$(MAKE) equiv EQUIV_STAGE=$(CI_STAGE)

ci-gates:
	$(MAKE) -k route-gate final-gate

# Rebuild to GDS and the views, then the flow gate on both routed stages, the whole sign-off with the release bars,
# the own checks and the views' read-back. Each step runs whatever the verdict of the one before, so that one run
# shows every miss.
# SIGNOFF_GROUPS runs the command group by group instead, each in a folder of its own, with the timing group's
# parasitics and reports.
SIGNOFF_JOBS   ?= 8
SIGNOFF_FLAGS  ?= --release
SIGNOFF_GROUPS ?=

signoff:
	$(MAKE) gds ir route-timing final-timing final-picture views
	@status=0; \
	$(MAKE) -k route-gate final-gate || status=1; \
	if [ -z "$(SIGNOFF_GROUPS)" ]; then \
		signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT)/whole || status=1; \
		spef=$(SIGNOFF_OUT)/whole/parasitics/SS.spef; reports=$(SIGNOFF_OUT)/whole; \
	else \
		for group in $(SIGNOFF_GROUPS); do \
			signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) --only $$group --out $(SIGNOFF_OUT)/$$group || status=1; \
		done; \
		spef=$(SIGNOFF_OUT)/timing/parasitics/SS.spef; reports=$(SIGNOFF_OUT)/timing; \
	fi; \
	$(MAKE) -k checks CHECK_STAGE=6_final CHECK_SPEF=$$spef || status=1; \
	$(MAKE) readback READBACK_SIGNOFF=$$reports || status=1; \
	echo "signoff: sign-off, own checks and read-back $$( [ $$status = 0 ] && echo passed || echo failed )"; \
	exit $$status

# Layout picture of the README, from the final layout's picture
doc/layout.png: $(FLOW_DIR)/6_final.png
	convert $< -resize 420x -colors 64 -strip $@
