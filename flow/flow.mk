# Vidalia-RCU flow stages

DESIGN_TOP   := vidalia_rcu
FLOW_DIR     ?= build/flow
RTL_FILELIST ?= rtl/rtl.f
VIEWER       ?= openroad
LAYOUT_VIEWER ?= klayout
export FLOW_DIR

FLOW_NETLIST := $(FLOW_DIR)/1_synth/$(DESIGN_TOP).v
FLOW_LOGS    := $(FLOW_DIR)/logs
FLOW_COMMON  := flow/setup.tcl $(wildcard constraints/*.sdc)

# Run a stage script, keep its log, and show the end of the log if it fails
run_stage = @mkdir -p $(FLOW_LOGS) && echo "flow: $(1)" && \
	$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || (tail -30 $(FLOW_LOGS)/$(1).log; exit 1)

.PHONY: synth floorplan pdn place place-reports place-picture cts cts-reports route check-floorplan congestion-picture \
	route-timing final final-timing gds final-picture ir views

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
	@grep -h "^route:\|^timing:" $(FLOW_LOGS)/6_route.log

# Parasitics of each routed stage, extracted in a session of their own
$(FLOW_DIR)/6_route.spef: $(FLOW_DIR)/6_route.odb flow/spef.tcl
	$(call run_stage,spef_6_route,SPEF_STAGE=6_route SPEF_CORNER=slow SPEF_FILE=$@ $(PNR_RUN) flow/spef.tcl)
$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb flow/spef.tcl
	$(call run_stage,spef_6_final,SPEF_STAGE=6_final SPEF_CORNER=slow SPEF_FILE=$@ $(PNR_RUN) flow/spef.tcl)

# Timing ECO, fill and the final database
final: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route.spef flow/eco.tcl $(FLOW_COMMON)
	$(call run_stage,6_final,$(PNR_RUN) flow/eco.tcl)
	@grep -h "^eco:\|^timing:" $(FLOW_LOGS)/6_final.log

# Slack of each routed stage at both corners on its own extracted parasitics
# The report opens with the stage's timing line of each mode and corner, which the flow gate reads, and goes
# on with the functional mode's paths. A run that prints no timing line still writes the report, and the gate
# fails it.
route-timing: $(FLOW_DIR)/reports/6_route_timing.txt
final-timing: $(FLOW_DIR)/reports/6_final_timing.txt
$(FLOW_DIR)/reports/6_route_timing.txt $(FLOW_DIR)/reports/6_final_timing.txt: $(FLOW_DIR)/reports/%_timing.txt: \
		$(FLOW_DIR)/%.spef flow/report.tcl $(FLOW_COMMON)
	$(call run_stage,report_$*,REPORT_STAGE=$* REPORT_MODE=func REPORT_SPEF=$< $(PNR_RUN) flow/report.tcl)
	@grep -h "^timing: $* " $(FLOW_LOGS)/report_$*.log | cat - $(FLOW_DIR)/reports/$*_func.txt > $@
	@grep -h "^timing:" $@ || echo "flow: $@ has no timing lines"

# GDS of the final layout, merged with the cell layouts
# The SRAM macros have no GDS in the kit and stay empty cells.
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	$(call run_stage,6_final_gds,GDS_TOP=$(DESIGN_TOP) GDS_DEF=$< GDS_OUT=$@ GDS_BLACK_BOXES='fake(ram|regfile)_.*' \
		$(LAYOUT_VIEWER) -zz -r flow/gds.py)
	@grep -h "^gds:" $(FLOW_LOGS)/6_final_gds.log | tail -3

# Static IR drop of the final layout, at most IR_LIMIT_PCT on each rail
IR_LIMIT_PCT ?= 3
ir: $(FLOW_DIR)/reports/6_final_ir.txt
$(FLOW_DIR)/reports/6_final_ir.txt: $(FLOW_DIR)/6_final.odb flow/ir.tcl $(FLOW_COMMON)
	$(call run_stage,ir_6_final,IR_STAGE=6_final $(PNR_RUN) flow/ir.tcl)
	@grep -h "^ir:\|^Net \|Percentage drop\|Worstcase IR drop" $(FLOW_LOGS)/ir_6_final.log > $@.new
	@cat $@.new
	@awk -v limit=$(IR_LIMIT_PCT) '/Percentage drop/ { rails++; if ($$4 + 0 > limit) over++ } \
		END { if (rails != 2 || over) { print "ir: " over + 0 " of " rails + 0 " rails over " limit "%"; exit 1 } }' $@.new
	@mv $@.new $@

place-picture: $(FLOW_DIR)/4_place.png
$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.odb flow/picture.tcl
	$(call run_stage,picture_4_place,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/4_place.def PICTURE=$@ \
		$(VIEWER) -no_splash -exit flow/picture.tcl)

# Final layout with the wiring up to M4, and a small copy of cells and macros alone for the documents
final-picture: $(FLOW_DIR)/6_final.png $(FLOW_DIR)/6_final_small.png
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	$(call run_stage,picture_6_final,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ \
		PICTURE_HIDE="M5 M6 M7 M8 M9 V4 V5 V6 V7 V8" $(VIEWER) -no_splash -exit flow/picture.tcl)
$(FLOW_DIR)/6_final_small.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	$(call run_stage,picture_6_final_small,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=320 \
		$(VIEWER) -no_splash -exit flow/picture.tcl)
	@test $$(stat -c %s $@) -le 204800 || (echo "flow: $@ is over 200 kB"; exit 1)

# Gcells over capacity at the router's global route, over the die and macros
congestion-picture: $(FLOW_DIR)/6_route_congestion.png
$(FLOW_DIR)/6_route_congestion.png: $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/2_floorplan.def flow/congestion_picture.py
	CONGESTION_REPORT=$(FLOW_DIR)/reports/6_route_congestion.rpt CONGESTION_DEF=$(FLOW_DIR)/2_floorplan.def \
		CONGESTION_PICTURE=$@ flow/congestion_picture.py

# Floorplan and scan targets on the placed design
# It builds nothing, so that it can judge a damaged copy of a built DEF.
check-floorplan:
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def CHECK_PLACED_DEF=$(FLOW_DIR)/4_place.def \
		$(VIEWER) -no_splash -exit scripts/check_floorplan.tcl

# DEF views written beside each stage's database
$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb ;
$(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb ;
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/4_place.odb ;
$(FLOW_DIR)/5_cts.def: $(FLOW_DIR)/5_cts.odb ;
$(FLOW_DIR)/6_route.def: $(FLOW_DIR)/6_route.odb ;

# Netlists written beside each stage's database
$(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb ;
$(FLOW_DIR)/5_cts.v: $(FLOW_DIR)/5_cts.odb ;
$(FLOW_DIR)/6_route.v: $(FLOW_DIR)/6_route.odb ;
$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb ;

# Equivalence of a stage netlist with the RTL
# The scan chains drive tst_so, which the RTL ties low, so the port is left out of both designs and the
# proof holds tst_scan_en low.
EQUIV_STAGE      ?= 6_final
EQUIV_NETLIST    ?= $(if $(filter 1_synth,$(EQUIV_STAGE)),$(FLOW_NETLIST),$(FLOW_DIR)/$(EQUIV_STAGE).v)
EQUIV_HINTS      ?= $(FLOW_DIR)/1_synth/stages
EQUIV_OUT        ?= $(FLOW_DIR)/equiv/$(EQUIV_STAGE)
EQUIV_CLOCKS     := clk hclk
EQUIV_HELD       := tst_scan_en=0
EQUIV_UNCOMPARED := tst_so

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(RTL_FILELIST)
	@$(if $(EQUIV_CHECK),true,echo "equiv: EQUIV_CHECK is not set (tools/equiv.mk is not included)"; exit 1)
	@DESIGN_TOP=$(DESIGN_TOP) RTL_FILELIST=$(RTL_FILELIST) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_OUT=$(EQUIV_OUT) \
		EQUIV_HINTS=$(EQUIV_HINTS) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_HELD="$(EQUIV_HELD)" \
		EQUIV_UNCOMPARED="$(EQUIV_UNCOMPARED)" $(EQUIV_CHECK)

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb ;

# Hand-off views
# Each corner's timing model is written in a session with only that corner loaded, from a copy of the
# functional constraints without set_driving_cell, which would add the port driver to every arc.
VIEW_DIR     := build/views
VIEW_LOGS    := $(VIEW_DIR)/logs
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift mbist

# Run a view script, keep its log beside the views, and show the end of the log if it fails
run_view = @mkdir -p $(VIEW_LOGS) && echo "views: $(1)" && \
	$(2) > $(VIEW_LOGS)/$(1).log 2>&1 || (tail -30 $(VIEW_LOGS)/$(1).log; exit 1)

.PHONY: check-view-sdc check-views

views: $(VIEW_DIR)/vidalia_rcu.gds $(VIEW_DIR)/vidalia_rcu.lef $(VIEW_DIR)/vidalia_rcu.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/vidalia_rcu_$(corner).lib $(VIEW_DIR)/vidalia_rcu_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/vidalia_rcu_$(mode).sdc) $(VIEW_DIR)/vidalia_rcu.scan_chains \
	$(VIEW_DIR)/vidalia_rcu.collars \
	$(addprefix $(VIEW_DIR)/pins/,$(notdir $(wildcard flow/pins/*.txt)))
	@$(MAKE) --no-print-directory check-views
	@ls -l $(VIEW_DIR) $(VIEW_DIR)/pins

# Every port in the netlist, both timing models, the abstract, both parasitics and the pin orders
check-views:
	$(call run_view,view_check,flow/view_check.py --views $(VIEW_DIR) --flow $(FLOW_DIR) --pins flow/pins)
	@grep -h "^view_check\|^FAIL\|^PASS" $(VIEW_LOGS)/view_check.log

$(VIEW_DIR)/vidalia_rcu.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/vidalia_rcu_%.spef: $(FLOW_DIR)/6_final.odb flow/spef.tcl
	@mkdir -p $(@D)
	$(call run_view,view_spef_$*,SPEF_STAGE=6_final SPEF_CORNER=$* SPEF_FILE=$@ $(PNR_RUN) flow/spef.tcl)

$(VIEW_DIR)/model_sdc/vidalia_rcu_func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	cp constraints/*.sdc $(@D)
	sed -i '/set_driving_cell/d' $(@D)/vidalia_rcu_interface.sdc
	@! grep -l set_driving_cell $(@D)/*.sdc

# The writer leaves the derate off the clock-to-output and clock tree arcs; flow/view_model_derate.py puts it on,
# from the ratios that the writer's session measures.
$(VIEW_DIR)/vidalia_rcu_%.lib: $(VIEW_DIR)/vidalia_rcu_%.spef $(VIEW_DIR)/model_sdc/vidalia_rcu_func.sdc flow/view_model.tcl \
		flow/view_model_derate.py flow/setup.tcl
	$(call run_view,view_model_$*,VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) flow/view_model.tcl)
	@grep -h "^views:" $(VIEW_LOGS)/view_model_$*.log
	$(call run_view,view_model_derate_$*,flow/view_model_derate.py --written $(VIEW_DIR)/model_raw/vidalia_rcu_$*.lib \
		--ratios $(VIEW_DIR)/model_raw/derate_$*.tsv --output $@)
	@grep -h "^view_model_derate:" $(VIEW_LOGS)/view_model_derate_$*.log

$(VIEW_DIR)/vidalia_rcu.lef $(VIEW_DIR)/vidalia_rcu.v: $(VIEW_DIR)/vidalia_rcu_slow.lib ;

# Constraints of each mode, which must stand alone
# A written file with a source line, a path of an installed tool or of the constraints folder, or without
# both clocks, is renamed to .rejected, so that the next run writes it again.
VIEW_SDC_BANNED := ^[[:space:]]*source([[:space:]]|$$)|/opt/|/usr/|\$$::env|FLOW_HOME|constraints/|sdc_dir|info script
ifneq ($(FLOW_HOME),)
VIEW_SDC_BANNED := $(VIEW_SDC_BANNED)|$(FLOW_HOME)
endif
VIEW_SDC_FILES ?= $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/vidalia_rcu_$(mode).sdc)

check_view_sdc = @(for sdc in $(1); do \
		test -s $$sdc || { echo "views: FAIL $$sdc is missing or empty"; exit 1; }; \
		found=$$(grep -n -E '$(VIEW_SDC_BANNED)' $$sdc); status=$$?; \
		test $$status -le 1 || { echo "views: FAIL cannot search $$sdc"; exit 1; }; \
		test $$status -eq 1 || { echo "$$found"; echo "views: FAIL $$sdc does not stand alone (lines above)"; exit 1; }; \
		for clock in clk hclk; do \
			grep -q -E "^create_clock .*-name $$clock( |$$)" $$sdc || { echo "views: FAIL $$sdc creates no clock $$clock"; exit 1; }; \
		done; \
		echo "views: $$sdc stands alone and creates clk and hclk"; \
	done)

$(VIEW_DIR)/vidalia_rcu_%.sdc: $(FLOW_DIR)/6_final.odb $(VIEW_DIR)/vidalia_rcu_slow.spef $(VIEW_DIR)/vidalia_rcu_fast.spef \
		flow/view_sdc.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(call run_view,view_sdc_$*,VIEW_MODE=$* VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) flow/view_sdc.tcl)
	$(call check_view_sdc,$@) || { mv $@ $@.rejected; exit 1; }

check-view-sdc:
	$(call check_view_sdc,$(VIEW_SDC_FILES))

# Scan chains, traced through the final netlist
$(VIEW_DIR)/vidalia_rcu.scan_chains: $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/6_final.v constraints/vidalia_rcu_shift.sdc \
		flow/view_scan_chains.py
	$(call run_view,view_scan_chains,flow/view_scan_chains.py --chains $< --netlist $(FLOW_DIR)/6_final.v \
		--shift-sdc constraints/vidalia_rcu_shift.sdc --output $@)
	@grep -h "FAIL\|PASS" $(VIEW_LOGS)/view_scan_chains.log

# Collar gate of every macro input, the direct read path and the MBIST number of each macro
$(VIEW_DIR)/vidalia_rcu.collars: $(FLOW_DIR)/6_final.odb flow/view_collars.tcl flow/setup.tcl rtl/rcu_undo_log.sv
	$(call run_view,view_collars,VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) flow/view_collars.tcl)
	@grep -h "FAIL\|PASS" $(VIEW_LOGS)/view_collars.log

$(VIEW_DIR)/pins/%.txt: flow/pins/%.txt
	@mkdir -p $(@D)
	cp $< $@
