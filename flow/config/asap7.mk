# ASAP7 synthesis settings shared by both levels

# Repository root
export FROCT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Platform
export PLATFORM = asap7

# Libraries
# LVT is the base flavour and gives the flops and clock buffers, and SLVT serves
# the paths that need it. RVT is loaded only for the kit clock gate that
# clock_gate instantiates: the make command line bars its other cells, which
# ABC would otherwise pick for most of the logic.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Corners for the later stages
# The memories have a typical view only, so the same view stands at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock full-adder map and Yosys's own ABC pass both slow the multipliers, so
# carries are left to the Liberty mapping of ABC.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export NUM_CORES = 4

# Files of a design description
froct_files = $(if $(1),$(addprefix $(FROCT_ROOT)/,$(shell python3 $(FROCT_ROOT)/tools/design_files.py $(FROCT_ROOT)/$(1))))
