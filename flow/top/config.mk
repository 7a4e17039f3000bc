# ============================================================================
# config.mk
# ORFS synthesis settings for ase_top
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS ?= $(PROJECT_DIR)/build/flow/slice

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = ase_top
export DESIGN_NICKNAME = ase_top
export PLATFORM        = asap7

TOP_RTL     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
SLICE_PORTS ?= $(PROJECT_DIR)/build/flow/top/ase_slice_ports.v

# The slice is a black box, read as its abstract from the placed slice. Its
# ports come from a stub written from the slice's netlist, which carries no
# parameters that the Liberty view would lack. The SRAM wrappers belong to
# the slice alone.
export VERILOG_FILES    = $(PROJECT_DIR)/rtl/common/ase_pkg.sv \
                          $(filter-out %/ase_pkg.sv %/ase_sram_256x128.sv %/ase_sram_256x64.sv, \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                          $(SLICE_PORTS) $(TOP_RTL)
export SYNTH_BLACKBOXES = ase_slice
export SDC_FILE         = $(PROJECT_DIR)/constraints/ase_top.func.sdc

export ADDITIONAL_LEFS = $(SLICE_VIEWS)/ase_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/ase_slice_slow.lib

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is named first, so flops, ties and clock buffers come from it. RVT is
# loaded for the port drivers of the constraints, SLVT for repair only.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000
