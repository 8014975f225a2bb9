# Tools

SYNTH         := gatesyn
SYNTH_THREADS ?= 8
SYNTH_RUN      = $(SYNTH) tools/synth.tcl

PNR           := laypnr
PNR_THREADS   ?= 8
PNR_RUN        = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

SIM           := poppy
SIM_RUN        = $(SIM) sim
SIM_VERILATE   = $(SIM) verilate

EQUIV         := eqcheck
EQUIV_RUN      = $(EQUIV) --config

export SYNTH_THREADS

# Simulation of a file list, for the project's own checks: SIM_LIST and SIM_TOP are given on the make command line
SIM_RTL_RUN    = $(SIM) sim -f $(SIM_LIST) --top $(SIM_TOP)
SIM_GATE_RUN   = $(SIM) sim -f $(SIM_LIST) --top $(SIM_TOP) -nospecify
