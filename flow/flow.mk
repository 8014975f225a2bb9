# Vidalia-RCU flow stages

DESIGN_TOP   := vidalia_rcu
FLOW_DIR     ?= build/flow
RTL_FILELIST ?= rtl/rtl.f
VIEWER       ?= openroad
export FLOW_DIR

FLOW_NETLIST := $(FLOW_DIR)/1_synth/$(DESIGN_TOP).v
FLOW_LOGS    := $(FLOW_DIR)/logs
FLOW_COMMON  := flow/setup.tcl $(wildcard constraints/*.sdc)

# Run a stage script, keep its log, and show the end of the log if it fails
run_stage = @mkdir -p $(FLOW_LOGS) && echo "flow: $(1)" && \
	$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || (tail -30 $(FLOW_LOGS)/$(1).log; exit 1)

.PHONY: synth floorplan pdn place place-reports place-picture cts cts-reports route check-floorplan

synth: $(FLOW_NETLIST)
$(FLOW_NETLIST): $(RTL_FILELIST) $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_FILELIST) 2>/dev/null | grep -v '^+') \
		$(wildcard constraints/*.sdc) tools/synth.tcl
	@mkdir -p $(@D)
	$(call run_stage,1_synth,DESIGN_TOP=$(DESIGN_TOP) SYNTH_OUT_DIR=$(@D) RTL_FILELIST=$(RTL_FILELIST) \
		SDC_FILE=constraints/vidalia_rcu_func.sdc $(SYNTH_RUN))
	@grep -h "FLOW-040" $(FLOW_LOGS)/1_synth.log

floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_NETLIST) flow/floorplan.tcl flow/scan.tcl $(wildcard flow/pins/*.txt) $(FLOW_COMMON)
	$(call run_stage,2_floorplan,NETLIST=$< $(PNR_RUN) flow/floorplan.tcl)
	@grep -h "^floorplan:\|^scan:" $(FLOW_LOGS)/2_floorplan.log

pdn: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,3_pdn,$(PNR_RUN) flow/pdn.tcl)

place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON)
	$(call run_stage,4_place,$(PNR_RUN) flow/place.tcl)
	@grep -h "^scan:" $(FLOW_LOGS)/4_place.log | tail -1

# Slow-corner timing of the placed design in the functional and MBIST modes
place-reports: $(FLOW_DIR)/reports/4_place_func.txt $(FLOW_DIR)/reports/4_place_mbist.txt
$(FLOW_DIR)/reports/4_place_%.txt: PNR_THREADS = 4
$(FLOW_DIR)/reports/4_place_%.txt: $(FLOW_DIR)/4_place.odb flow/report.tcl $(FLOW_COMMON)
	$(call run_stage,report_4_place_$*,REPORT_STAGE=4_place REPORT_MODE=$* $(PNR_RUN) flow/report.tcl)
	@head -4 $@

cts: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(FLOW_COMMON)
	$(call run_stage,5_cts,$(PNR_RUN) flow/cts.tcl)

cts-reports: $(FLOW_DIR)/reports/5_cts_func.txt $(FLOW_DIR)/reports/5_cts_mbist.txt
$(FLOW_DIR)/reports/5_cts_%.txt: PNR_THREADS = 4
$(FLOW_DIR)/reports/5_cts_%.txt: $(FLOW_DIR)/5_cts.odb flow/report.tcl $(FLOW_COMMON)
	$(call run_stage,report_5_cts_$*,REPORT_STAGE=5_cts REPORT_MODE=$* $(PNR_RUN) flow/report.tcl)
	@head -4 $@

route: $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call run_stage,6_route,$(PNR_RUN) flow/route.tcl)

place-picture: $(FLOW_DIR)/4_place.png
$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.odb flow/picture.tcl
	$(call run_stage,picture_4_place,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/4_place.def PICTURE=$@ \
		$(VIEWER) -no_splash -exit flow/picture.tcl)

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/4_place.odb scripts/check_floorplan.tcl
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def CHECK_PLACED_DEF=$(FLOW_DIR)/4_place.def \
		$(VIEWER) -no_splash -exit scripts/check_floorplan.tcl

# DEF views written beside each stage's database
$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb ;
$(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb ;
$(FLOW_DIR)/5_cts.def: $(FLOW_DIR)/5_cts.odb ;
$(FLOW_DIR)/6_route.def: $(FLOW_DIR)/6_route.odb ;
