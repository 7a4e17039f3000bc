# ============================================================================
# Makefile
# Build, test and sign-off targets of Ullmannite-ASE
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help

BUILD        ?= build
THREADS      ?= 4

export THREADS

# ----------------------------------------------------------------------------
# Stage fragments
# ----------------------------------------------------------------------------
-include flow/flow.mk
-include model/model.mk

.PHONY: help lint bench ci

help:
	@echo "make lint       Verilator lint of both levels"
	@echo "make bench      sign-off design and bench checks of both levels"
	@echo "make ci         everything that CI runs"
	@echo "make model      Murphi models (outside CI)"

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
RTL_COMMON := rtl/common/ase_pkg.sv $(filter-out rtl/common/ase_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_SLICE  := $(RTL_COMMON) $(wildcard rtl/slice/*.sv)
RTL_TOP    := $(RTL_SLICE) $(wildcard rtl/top/*.sv)
SIM_MODELS := sim/fakeram_256x128.v sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_L.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module ase_slice $(RTL_SLICE) $(SIM_MODELS)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module ase_top $(RTL_TOP) $(SIM_MODELS) --bbox-unsup
