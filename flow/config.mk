# ==========================================================================
# config.mk
# ORFS synthesis settings for opp_slice
# ==========================================================================

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME       = opp_slice
export PLATFORM          = asap7
export WORK_HOME        ?= $(REPO)/build/flow/orfs
export NUM_CORES         = 4

# Sources
# The sram/ models stand in for the macros in simulation only. Synthesis
# takes the macros from their Liberty views, so only rtl/ is read.
export VERILOG_FILES    ?= $(sort $(wildcard $(REPO)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE          = $(REPO)/constraints/func.sdc

# Macros
MACROS                   = fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS   = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS   = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Library
export CORNER            = WC
export ASAP7_USE_VT      = LVT RVT SLVT

# Mapping
# The stock adder map and ABC's generic pass give slow carry chains at 909 ps.
export ADDER_MAP_FILE   :=
export SYNTH_ARGS        = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Hierarchy
# Every module is kept, so that each cell of the parser carries the
# instance path u_core/ after OpenROAD flattens the netlist.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
