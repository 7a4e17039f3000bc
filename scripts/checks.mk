# ============================================================================
# checks.mk
# Project checks of the final layouts and the sign-off views
# ============================================================================

CHECKS_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT    := $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 2
CHECKS_OPENROAD = timeout 900 openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit

# Final databases and the sign-off run folders that hold each level's
# final netlist and parasitics
SLICE_FINAL   ?= $(CHECKS_ROOT)/build/flow/slice/11_finish.odb
TOP_FINAL     ?= $(CHECKS_ROOT)/build/flow/top/11_finish.odb
SLICE_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/ase_slice
TOP_SIGNOFF   ?= $(CHECKS_ROOT)/build/signoff/ase_top

# ----------------------------------------------------------------------------
# SRAM views for sign-off
# ----------------------------------------------------------------------------
SRAM_VIEWS := $(CHECKS_ROOT)/build/sram/fakeram_256x128.lib $(CHECKS_ROOT)/build/sram/fakeram_256x64.lib

$(CHECKS_ROOT)/build/sram/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $(CHECKS_DIR)/sram_liberty.py
	@mkdir -p $(@D)
	python3 $(CHECKS_DIR)/sram_liberty.py $< $@

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# bump-sources rewrites the committed file from a database of the top.
# bump-sources-check writes a fresh copy into the build and fails if the
# committed one differs from it.
BUMP_DATABASE ?= $(TOP_FINAL)
BUMP_SOURCES  := $(CHECKS_ROOT)/signoff/ase_top.bumps.toml

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: sram-views bump-sources bump-sources-check check-slvt check-outline flat-timing

sram-views: $(SRAM_VIEWS)

bump-sources:
	@cd $(CHECKS_ROOT) && CHECK_DATABASE=$(BUMP_DATABASE) BUMP_OUTPUT=$(BUMP_SOURCES) \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/bump_sources.tcl

bump-sources-check:
	@mkdir -p $(CHECKS_BUILD)
	@cd $(CHECKS_ROOT) && CHECK_DATABASE=$(BUMP_DATABASE) BUMP_OUTPUT=$(CHECKS_BUILD)/ase_top.bumps.toml \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/bump_sources.tcl
	@diff -q $(BUMP_SOURCES) $(CHECKS_BUILD)/ase_top.bumps.toml > /dev/null \
	  || { echo "bumps: FAIL signoff/ase_top.bumps.toml differs from $(BUMP_DATABASE); run make bump-sources"; exit 1; }
	@echo "bumps: signoff/ase_top.bumps.toml matches $(BUMP_DATABASE)"

# Both levels are checked even when the first fails.
check-slvt:
	@cd $(CHECKS_ROOT) && status=0; \
	  FLOW_LEVEL=ase_slice CHECK_DATABASE=$(SLICE_FINAL) $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_slvt.tcl || status=1; \
	  FLOW_LEVEL=ase_top CHECK_DATABASE=$(TOP_FINAL) $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_slvt.tcl || status=1; \
	  exit $$status

check-outline:
	@cd $(CHECKS_ROOT) && status=0; \
	  FLOW_LEVEL=ase_slice CHECK_DATABASE=$(SLICE_FINAL) $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_outline.tcl || status=1; \
	  FLOW_LEVEL=ase_top CHECK_DATABASE=$(TOP_FINAL) $(CHECKS_OPENROAD) $(CHECKS_DIR)/check_outline.tcl || status=1; \
	  exit $$status

# Netlists and parasitics of the two finished databases. The sign-off
# command writes the same netlist and, with the kit's one set of
# extraction rules, the same SPEF for every corner (signoff-07), so flat
# timing runs beside the top's sign-off rather than after it.
# FLAT_PARASITICS=none times given netlists without parasitics, which
# tries the constraints before routing and is no sign-off result.
FLAT_SLICE_NETLIST ?= $(CHECKS_ROOT)/build/flow/slice/11_finish.v
FLAT_TOP_NETLIST   ?= $(CHECKS_ROOT)/build/flow/top/11_finish.v
FLAT_SLICE_SPEFS   ?= $(if $(filter none,$(FLAT_PARASITICS)),none,$(CHECKS_ROOT)/build/flow/slice/11_finish.spef)
FLAT_TOP_SPEFS     ?= $(if $(filter none,$(FLAT_PARASITICS)),none,$(CHECKS_ROOT)/build/flow/top/11_finish.spef)

flat-timing:
	THREADS=$(CHECKS_THREADS) $(CHECKS_DIR)/flat_timing.sh $(CHECKS_BUILD)/flat \
	  $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_SPEFS) $(FLAT_TOP_SPEFS)
