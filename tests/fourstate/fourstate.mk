# ============================================================================
# fourstate.mk
# Four-state reset and power simulations, UPF read check
# ============================================================================

FOURSTATE_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FOURSTATE_ROOT  := $(abspath $(FOURSTATE_DIR)/../..)
FOURSTATE_BUILD ?= $(FOURSTATE_ROOT)/build/fourstate

# ----------------------------------------------------------------------------
# Elaborated RTL
# ----------------------------------------------------------------------------
# Icarus does not accept the RTL sources as they stand, so the benches run on
# the word-level Verilog that yosys writes from them. The run scripts take
# any design file list, so a netlist of either level can replace it.
FOURSTATE_ELABORATED := $(FOURSTATE_BUILD)/rtl
FOURSTATE_DESIGN     ?= $(FOURSTATE_ELABORATED)/ase_top.v $(FOURSTATE_ELABORATED)/ase_slice.v

FOURSTATE_SOURCES := $(wildcard $(FOURSTATE_ROOT)/rtl/*/*.sv) \
                     $(wildcard $(FOURSTATE_ROOT)/sim/*) \
                     $(FOURSTATE_DIR)/elaborate.sh

$(FOURSTATE_ELABORATED)/ase_top.v: $(FOURSTATE_SOURCES)
	$(FOURSTATE_DIR)/elaborate.sh $(FOURSTATE_ROOT)/rtl $(FOURSTATE_ELABORATED)

$(FOURSTATE_ELABORATED)/ase_slice.v: $(FOURSTATE_ELABORATED)/ase_top.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: fourstate-reset fourstate-power upf-check

fourstate-reset: $(FOURSTATE_DESIGN)
	$(FOURSTATE_DIR)/run_reset.sh $(FOURSTATE_BUILD)/reset $(FOURSTATE_DESIGN)

fourstate-power: $(FOURSTATE_DESIGN)
	$(FOURSTATE_DIR)/run_power.sh $(FOURSTATE_BUILD)/power $(FOURSTATE_DESIGN)

upf-check:
	$(FOURSTATE_ROOT)/upf/check_upf.sh $(FOURSTATE_BUILD)/upf
