# Equivalence check

EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

# Slow corner libraries as synthesis reads them, macros last
EQUIV_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     = $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(foreach group,AO OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
                 $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(EQUIV_LIB_DIR)/$(macro).lib)

# Cells without logic, which the checker drops
EQUIV_PHYSICAL = TAPCELL_* FILLER* DECAP*

EQUIV_CHECK    = EQUIV_REF_RUN="$(SYNTH) ref" EQUIV_PROVE_RUN="$(EQUIV_RUN)" EQUIV_LIBS="$(EQUIV_LIBS)" \
                 EQUIV_PHYSICAL="$(EQUIV_PHYSICAL)" \
                 EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_JOB=tools/equiv_job.yaml \
                 tools/equiv.py
