# DESIGN
export PROJECT_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME    = gaillardia_rtr
export PLATFORM       = asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell tclsh $(PROJECT_DIR)/flow/design_files.tcl $(PROJECT_DIR)/design.json))
export SDC_FILE       = $(PROJECT_DIR)/constraints/func.sdc

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# Synthesis maps at the slow corner, where the aged paths are judged.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1250
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_DIR)/flow/synth_keep.tcl
# Only the lockstep copies keep their boundary; every other module is flattened.
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_ARGS              = -noabc
# The stock FAx1 and HAxp5 adder map gives slow carry chains at this clock.
export ADDER_MAP_FILE          =
