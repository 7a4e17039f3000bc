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
-include tests/fourstate/fourstate.mk

.PHONY: help lint bench ci ci-function ci-flow ci-early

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

# The package also holds codes that only the testbench reads, so the lint
# leaves out unused package parameters.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module ase_slice $(RTL_SLICE) $(SIM_MODELS)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module ase_top $(RTL_TOP) $(SIM_MODELS)

# ----------------------------------------------------------------------------
# Sign-off checks run while working
# ----------------------------------------------------------------------------
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 8
FUNCTION_TOP  ?= lock,design,bench,mutants
FUNCTION_SLICE ?= lock,design,bench

bench:
	$(SIGNOFF) run signoff/ase_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_slice
	$(SIGNOFF) run signoff/ase_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench's mutants run at the top, where every slice copy is exercised.
ci-function:
	$(SIGNOFF) run signoff/ase_slice.toml --only $(FUNCTION_SLICE) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_slice_function
	$(SIGNOFF) run signoff/ase_top.toml --only $(FUNCTION_TOP) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_function

# CI stops at the top's synthesis, which then reads the slice's placement
# abstract and needs no routed slice.
ci-flow:
	$(MAKE) --no-print-directory slice-place slice-check top-synth SLICE_PLACE_SOURCE=abstract

ci-early: ci-flow
	$(SIGNOFF) run signoff/ase_slice.toml --early $(BUILD)/flow/slice/6_detail_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_slice_early
	$(SIGNOFF) run signoff/ase_top.toml --early $(BUILD)/flow/top/1_synth.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_early

ci: ci-function ci-flow ci-early
