# ============================================================================
# fourstate.mk
# Four-state simulations, clock-gate model and UPF checks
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
# Netlists and cell models
# ----------------------------------------------------------------------------
# The netlist benches default to the finished levels. A netlist is written
# afresh from its database on every run, and the flow is never started from
# here. Other netlists go in on the command line, for example
# FOURSTATE_TOP_NETLIST=build/flow/top/1_synth.v.
FOURSTATE_FLOW          ?= $(or $(FLOW_BUILD),$(FOURSTATE_ROOT)/build/flow)
FOURSTATE_NETLISTS      := $(FOURSTATE_BUILD)/netlist
FOURSTATE_TOP_NETLIST   ?= $(FOURSTATE_NETLISTS)/ase_top.v
FOURSTATE_SLICE_NETLIST ?= $(FOURSTATE_NETLISTS)/ase_slice.v
FOURSTATE_CELL_MODELS   := $(FOURSTATE_BUILD)/cells/asap7_cells.v
FOURSTATE_NETLIST_LIMIT ?= 3600
FOURSTATE_THREADS       ?= $(or $(THREADS),2)

.PHONY: fourstate-always
fourstate-always:

$(FOURSTATE_NETLISTS)/ase_%.v: fourstate-always
	@test -f $(FOURSTATE_FLOW)/$*/11_finish.odb || \
	  { echo "fourstate: $(FOURSTATE_FLOW)/$*/11_finish.odb is missing"; exit 1; }
	@mkdir -p $(@D)
	NETLIST_DATABASE=$(FOURSTATE_FLOW)/$*/11_finish.odb NETLIST_OUTPUT=$@ \
	  timeout 600 openroad -no_init -no_splash -threads $(FOURSTATE_THREADS) -exit \
	  $(FOURSTATE_DIR)/write_netlist.tcl > $(@D)/ase_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/ase_$*.log; echo "fourstate: netlist of $* not written"; exit 1; }

$(FOURSTATE_CELL_MODELS): $(FOURSTATE_DIR)/cell_models.sh
	$(FOURSTATE_DIR)/cell_models.sh $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: fourstate-reset fourstate-power upf-check
.PHONY: fourstate-netlist-reset fourstate-netlist-power fourstate-clock-gate

fourstate-reset: $(FOURSTATE_DESIGN)
	$(FOURSTATE_DIR)/run_reset.sh $(FOURSTATE_BUILD)/reset $(FOURSTATE_DESIGN)

fourstate-power: $(FOURSTATE_DESIGN)
	$(FOURSTATE_DIR)/run_power.sh $(FOURSTATE_BUILD)/power $(FOURSTATE_DESIGN)

upf-check:
	$(FOURSTATE_ROOT)/upf/check_upf.sh $(FOURSTATE_BUILD)/upf

fourstate-netlist-reset: $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST) $(FOURSTATE_CELL_MODELS)
	FOURSTATE_CELLS=$(FOURSTATE_CELL_MODELS) FOURSTATE_TIME_LIMIT=$(FOURSTATE_NETLIST_LIMIT) \
	  $(FOURSTATE_DIR)/run_reset.sh $(FOURSTATE_BUILD)/netlist_reset $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST)

fourstate-netlist-power: $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST) $(FOURSTATE_CELL_MODELS)
	FOURSTATE_CELLS=$(FOURSTATE_CELL_MODELS) FOURSTATE_TIME_LIMIT=$(FOURSTATE_NETLIST_LIMIT) \
	  $(FOURSTATE_DIR)/run_power.sh $(FOURSTATE_BUILD)/netlist_power $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST)

# The project's clock-gate model is compared with the kit's RVT model, which
# has the same function
FOURSTATE_CLOCK_GATE ?= $(FOURSTATE_ROOT)/sim/ICGx1_ASAP7_75t_L.sv
FOURSTATE_KIT_SEQ    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fourstate-clock-gate:
	@mkdir -p $(FOURSTATE_BUILD)/clock_gate
	iverilog -g2012 -s clock_gate_tb -o $(FOURSTATE_BUILD)/clock_gate/clock_gate.vvp \
	  $(FOURSTATE_DIR)/clock_gate_tb.sv $(FOURSTATE_KIT_SEQ) $(FOURSTATE_CLOCK_GATE) \
	  > $(FOURSTATE_BUILD)/clock_gate/compile.log 2>&1 \
	  || { tail -n 20 $(FOURSTATE_BUILD)/clock_gate/compile.log; echo "fourstate: clock gate compile failed"; exit 1; }
	timeout 300 vvp -n $(FOURSTATE_BUILD)/clock_gate/clock_gate.vvp > $(FOURSTATE_BUILD)/clock_gate/clock_gate.log 2>&1 \
	  || { grep "^fourstate:" $(FOURSTATE_BUILD)/clock_gate/clock_gate.log; echo "fourstate: clock gate check failed"; exit 1; }
	@grep "^fourstate:" $(FOURSTATE_BUILD)/clock_gate/clock_gate.log
	@grep -q "^fourstate: PASS" $(FOURSTATE_BUILD)/clock_gate/clock_gate.log \
	  || { echo "fourstate: clock gate check failed"; exit 1; }
