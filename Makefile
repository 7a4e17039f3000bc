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
-include scripts/checks.mk

.PHONY: help lint bench ci ci-function ci-flow ci-early signoff signoff-slice signoff-top

help:
	@echo "make lint       Verilator lint of both levels"
	@echo "make bench      sign-off design and bench checks of both levels"
	@echo "make ci         everything that CI runs"
	@echo "make model      Murphi models (outside CI)"
	@echo "make signoff    both levels to GDS, sign-off runs and project checks"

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
FUNCTION_TOP  ?= lock,design,bench,coverage,mutants
FUNCTION_SLICE ?= lock,design,bench,coverage

bench: sram-views
	$(SIGNOFF) run signoff/ase_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_slice
	$(SIGNOFF) run signoff/ase_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench's mutants run at the top, where every slice copy is exercised.
ci-function: sram-views
	$(SIGNOFF) run signoff/ase_slice.toml --only $(FUNCTION_SLICE) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_slice_function
	$(SIGNOFF) run signoff/ase_top.toml --only $(FUNCTION_TOP) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_function

# CI stitches the slice's chains, checks and shifts them, and stops at the
# top's synthesis, which then reads the slice's placement abstract and needs
# no routed slice.
ci-flow:
	$(MAKE) --no-print-directory slice-place slice-check slice-chain-check scan-shift-slice top-synth SLICE_PLACE_SOURCE=abstract

# The top's early run reads the slice's placement abstract.
ci-early: ci-flow sram-views
	$(SIGNOFF) run signoff/ase_slice.toml --early $(BUILD)/flow/slice/6_detail_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_slice_early
	$(SIGNOFF) run signoff/ase_top.toml --early $(BUILD)/flow/top/1_synth.v -D views=$(BUILD)/flow/slice -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_early

ci: ci-function ci-flow ci-early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, a whole sign-off run of each, then the project's own
# checks. Each step is a make of its own, and the steps run side by side
# where their inputs allow (make -j). A step that fails does not stop the
# others that do not need it, and the summary names every failed step. A
# sign-off run passes only with SIGNOFF PASS. The closing run records its
# figures with SIGNOFF_FLAGS=--record.
SCAN_SHIFT_TARGETS ?= scan-shift-slice scan-shift-top
FOURSTATE_TARGETS  ?= fourstate-reset fourstate-power fourstate-netlist-reset fourstate-netlist-power
SIGNOFF_FLAGS      ?=
SIGNOFF_STEPS := slice-abstract slice-gds top-scan-chains slice-views top-gds signoff-slice bump-sources-check signoff-top \
                 $(SCAN_SHIFT_TARGETS) $(FOURSTATE_TARGETS) \
                 check-slvt check-outline top-finish-check flat-timing upf-check

signoff-slice: sram-views
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/ase_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ase_slice \
	  | tee $(BUILD)/signoff/ase_slice.log
	@tail -n 1 $(BUILD)/signoff/ase_slice.log | grep -q "^SIGNOFF PASS" \
	  || { echo "signoff: the ase_slice run did not end in SIGNOFF PASS"; exit 1; }

signoff-top: sram-views
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/ase_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ase_top \
	  | tee $(BUILD)/signoff/ase_top.log
	@tail -n 1 $(BUILD)/signoff/ase_top.log | grep -q "^SIGNOFF PASS" \
	  || { echo "signoff: the ase_top run did not end in SIGNOFF PASS"; exit 1; }

# ----------------------------------------------------------------------------
# Step schedule
# ----------------------------------------------------------------------------
# Threads of the machine's 15 cores are shared out by phase. The slice's
# flow runs with the RTL benches beside it, and the top's synthesis and
# placement on the slice's abstract beside the slice's clock tree and
# routing. The rest of the top's flow runs with the slice's sign-off and
# scan shift, and the top's sign-off with the netlist benches
# and the layout checks. Steps that would build the same file never run
# together, so every step that reads a flow result waits for the step that
# builds it.
STEP_DIR          := $(abspath $(BUILD))/signoff/steps
STEP_FLOW_JOBS    ?= 12
STEP_SIDE_JOBS    ?= 3
STEP_SIGNOFF_JOBS ?= 10

step_flow     := FLOW_THREADS=$(STEP_FLOW_JOBS)
step_side     := FLOW_THREADS=2 THREADS=2 CHECKS_THREADS=2 SIGNOFF_JOBS=$(STEP_SIDE_JOBS)
step_signoff  := SIGNOFF_JOBS=$(STEP_SIGNOFF_JOBS)

step_settings.sram-views              :=
step_settings.fourstate-reset         := $(step_side)
step_settings.fourstate-power         := $(step_side)
step_settings.upf-check               := $(step_side)
step_settings.slice-abstract          := $(step_flow)
step_settings.slice-gds               := $(step_flow)
step_settings.top-scan-chains         := FLOW_THREADS=$(STEP_SIDE_JOBS)
step_settings.slice-views             := $(step_flow)
step_settings.top-gds                 := $(step_flow)
step_settings.signoff-slice           := $(step_side)
step_settings.scan-shift-slice        := $(step_side)
step_settings.signoff-top             := $(step_signoff)
step_settings.bump-sources-check      := $(step_side)
step_settings.scan-shift-top          := $(step_side)
step_settings.check-slvt              := $(step_side)
step_settings.check-outline           := $(step_side)
step_settings.top-finish-check        := $(step_side)
step_settings.fourstate-netlist-reset := $(step_side)
step_settings.fourstate-netlist-power := $(step_side)
step_settings.flat-timing             := $(step_side)

# A step's file holds its verdict and wall time. The step's own make runs
# in the step's log, and a failure is written down, not passed on.
$(STEP_DIR)/%.step:
	@mkdir -p $(@D)
	@echo "signoff: start $* at $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $* $(step_settings.$*) > $(STEP_DIR)/$*.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  printf "%-24s %-5s %6d s\n" $* $$verdict $$(( $$(date +%s) - start )) > $@; \
	  cat $@

step = $(STEP_DIR)/$(1).step

$(call step,slice-abstract):          | $(call step,sram-views)
$(call step,slice-gds):               | $(call step,slice-abstract)
$(call step,top-scan-chains):         | $(call step,slice-abstract)
$(call step,slice-views):             | $(call step,slice-gds)
$(call step,fourstate-reset):         | $(call step,sram-views)
$(call step,fourstate-power):         | $(call step,fourstate-reset)
$(call step,upf-check):               | $(call step,sram-views)
$(call step,top-gds):                 | $(call step,slice-views) $(call step,top-scan-chains)
$(call step,signoff-slice):           | $(call step,slice-views)
$(call step,scan-shift-slice):        | $(call step,slice-views)
$(call step,bump-sources-check):      | $(call step,top-gds)
$(call step,scan-shift-top):          | $(call step,top-gds) $(call step,scan-shift-slice)
$(call step,check-slvt):              | $(call step,top-gds)
$(call step,check-outline):           | $(call step,top-gds)
$(call step,top-finish-check):        | $(call step,top-gds)
$(call step,fourstate-netlist-reset): | $(call step,top-gds) $(call step,fourstate-power)
$(call step,fourstate-netlist-power): | $(call step,fourstate-netlist-reset)
$(call step,signoff-top):             | $(call step,top-gds) $(call step,signoff-slice)
$(call step,flat-timing):             | $(call step,top-gds)

signoff:
	@rm -rf $(STEP_DIR)
	@mkdir -p $(STEP_DIR)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j 16 $(foreach name,$(SIGNOFF_STEPS),$(call step,$(name))); \
	  echo "signoff: steps, verdicts and wall times"; \
	  cat $(foreach name,$(SIGNOFF_STEPS),$(call step,$(name))); \
	  echo "signoff: whole build $$(( ($$(date +%s) - start) / 60 )) min"; \
	  ! grep -q " FAIL " $(foreach name,$(SIGNOFF_STEPS),$(call step,$(name))) \
	  || { echo "signoff: failed: $$(grep -l ' FAIL ' $(STEP_DIR)/*.step | xargs -n1 basename | sed 's/.step$$//' | tr '\n' ' ')"; exit 1; }
	@echo "signoff: every step passed"
