# Ravine-TMX synthesis settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM    = asap7
export DESIGN_NAME = ravine_tmx

# Sources and parameters
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/ravine_tmx_func.sdc
export SYNTH_HDL_FRONTEND = slang
DESKEW_DEPTH ?= 4
export VERILOG_TOP_PARAMS = DESKEW_DEPTH $(DESKEW_DEPTH)

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Cell choice
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS   = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The platform assigns DONT_USE_CELLS after this file is read, so the flow
# Makefile passes the extended list (with DFFHQx4) on the command line.

# Corners for repair
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
