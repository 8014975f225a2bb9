# Vidalia-RCU release 1.1 ECO

ECO_PATCH   := eco/release_1_1.patch
ECO_START   ?= build/flow
ECO_DIR     ?= build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_VIEWS   := $(ECO_DIR)/views
ECO_CONFIG  := signoff/vidalia_rcu_eco.toml
ECO_SIGNOFF := $(ECO_DIR)/signoff

# Make calls on the ECO's flow folder
# The ECO database is not a stage of the frozen flow: -o stops make from building it, or the scan chain file,
# from the frozen flow's earlier stages. make does not pass -o on, so every call below gives it.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) VIEW_DIR=$(ECO_VIEWS) RTL_FILELIST=$(ECO_SRC)/rtl.f \
	-o $(ECO_FLOW)/6_final.odb -o $(ECO_FLOW)/scan_chains.txt

# Checksums of release 1.0.1's final DEF and netlist
FROZEN_DEF_MD5     := f65c4076
FROZEN_NETLIST_MD5 := 0b106e90

.PHONY: eco-src eco-synth eco eco-frozen eco-views eco-equiv eco-rtl-equiv eco-checks eco-check-floorplan \
	eco-fourstate eco-readback eco-bench eco-mutants eco-coverage

# Patched copy of the RTL, the reference model and the testbench, with its file list and design file
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(ECO_PATCH) design.json rtl/rtl.f $(wildcard rtl/*.sv rtl/macros/*.sv model/*.sv tb/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/rtl.f > $(ECO_SRC)/rtl.f
	sed -e 's#"\(rtl\|model\|tb\)/#"$(ECO_SRC)/\1/#g' -e 's#"tb"#"$(ECO_SRC)/tb"#' design.json > $@.new
	mv $@.new $@
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"

# Patched RTL through the frozen synthesis script and settings
# The frozen flow's own rules build the ECO's files when FLOW_DIR names the ECO's folder, so these rules stand
# only in the outer make.
ifneq ($(FLOW_DIR),$(ECO_FLOW))
eco-synth: $(ECO_FLOW)/1_synth/vidalia_rcu.v
$(ECO_FLOW)/1_synth/vidalia_rcu.v: $(ECO_SRC)/design.json
	$(ECO_MAKE) synth
endif

# Frozen database, with the checksums of release 1.0.1
eco-frozen: $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef
	@def=$$(md5sum < $(ECO_START)/6_final.def | cut -c1-8); netlist=$$(md5sum < $(ECO_START)/6_final.v | cut -c1-8); \
	echo "eco: frozen 6_final.def $$def, 6_final.v $$netlist (release 1.0.1: $(FROZEN_DEF_MD5), $(FROZEN_NETLIST_MD5))"; \
	if [ "$$def" != "$(FROZEN_DEF_MD5)" ] || [ "$$netlist" != "$(FROZEN_NETLIST_MD5)" ]; then \
		echo "eco: FAIL the frozen build differs from release 1.0.1"; exit 1; fi

# ECO stage on the frozen final database, then its extraction, slack, GDS and pictures
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_FLOW)/6_final.odb: $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef $(ECO_FLOW)/1_synth/vidalia_rcu.v \
		eco/eco.tcl flow/setup.tcl $(wildcard constraints/*.sdc)
	@$(MAKE) --no-print-directory eco-frozen
	rm -rf $(ECO_VIEWS) $(ECO_FLOW)/reports $(ECO_FLOW)/6_final.*
	@mkdir -p $(ECO_FLOW)/logs
	@echo "flow: 6_eco"
	@FLOW_DIR=$(ECO_START) ECO_DIR=$(ECO_FLOW) $(PNR_RUN) eco/eco.tcl > $(ECO_FLOW)/logs/6_eco.log 2>&1 || \
		(tail -30 $(ECO_FLOW)/logs/6_eco.log; exit 1)
	@grep -h "^eco:\|^timing:" $(ECO_FLOW)/logs/6_eco.log
endif

eco: $(ECO_FLOW)/6_final.odb
	$(ECO_MAKE) gds ir final-timing final-picture $(ECO_FLOW)/reports/eco_slack_after.txt $(ECO_FLOW)/6_eco_area.png

$(ECO_FLOW)/reports/eco_slack_after.txt: $(ECO_FLOW)/6_final.spef eco/eco_slack.tcl
	$(call run_stage,eco_slack,$(PNR_RUN) eco/eco_slack.tcl)
	@grep -h "^eco:\|^timing:" $(FLOW_LOGS)/eco_slack.log

# Picture of the changed area, new cells in red
$(ECO_FLOW)/6_eco_area.png: $(ECO_FLOW)/6_final.def eco/area_picture.py
	$(call run_stage,picture_6_eco_area,eco/area_picture.py --def $< --output $@ --new 'eco_*' 'u_regs.count_clear$$_SDFF_PP0_')
	@grep -h "^area_picture:" $(FLOW_LOGS)/picture_6_eco_area.log

# Hand-off views of the ECO layout
eco-views: eco
	$(ECO_MAKE) views

# ECO netlist against the resynthesized patched RTL, and against release 1.0.1's RTL, which must fail
eco-equiv: eco
	$(ECO_MAKE) equiv EQUIV_OUT=$(ECO_FLOW)/equiv/6_final

eco-rtl-equiv: eco
	$(ECO_MAKE) equiv EQUIV_OUT=$(ECO_FLOW)/equiv/release_1_0_1 RTL_FILELIST=rtl/rtl.f

# Own checks on the ECO layout
eco-fourstate: $(ECO_SRC)/design.json
	FOURSTATE_RTL=$(ECO_SRC)/rtl.f FOURSTATE_WORK=$(ECO_DIR)/fourstate $(ECO_MAKE) fourstate

eco-check-floorplan:
	CHECK_FLOORPLAN_DEF=$(ECO_START)/2_floorplan.def CHECK_PLACED_DEF=$(ECO_FLOW)/6_final.def \
		$(VIEWER) -no_splash -exit scripts/check_floorplan.tcl

ECO_CHECK_SPEF ?= $(ECO_SIGNOFF)/whole/parasitics/SS.spef

eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-fourstate || status=1; \
	SCAN_WORK=$(ECO_DIR)/scan_shift $(ECO_MAKE) scan-shift || status=1; \
	$(ECO_MAKE) -k collar-depth slvt-share pins clock-tree CHECK_SPEF=$(ECO_CHECK_SPEF) || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	exit $$status

# Read-back of the ECO views against the ECO's whole sign-off run
eco-readback:
	$(ECO_MAKE) readback READBACK_OUT=$(ECO_DIR)/readback READBACK_SIGNOFF=$(ECO_SIGNOFF)/whole

# Testbench, mutants and coverage of the patched copy
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_SIGNOFF)/bench

eco-mutants: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only mutants --out $(ECO_SIGNOFF)/mutants

eco-coverage: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only coverage --out $(ECO_SIGNOFF)/coverage
