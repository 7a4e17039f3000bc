# ============================================================================
# config.mk
# ORFS synthesis settings for ase_slice
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = ase_slice
export DESIGN_NICKNAME = ase_slice
export PLATFORM        = asap7

SLICE_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))

export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/ase_pkg.sv \
                       $(filter-out %/ase_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                       $(SLICE_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/ase_slice.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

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
export ABC_CLOCK_PERIOD_IN_PS  = 1250
