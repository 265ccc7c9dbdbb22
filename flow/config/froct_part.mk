# Partition synthesis

include $(dir $(lastword $(MAKEFILE_LIST)))asap7.mk

export DESIGN_NAME = froct_part
export DESIGN_NICKNAME = froct_part
export VERILOG_FILES := $(call froct_files,designs/froct_part.json)
export SDC_FILE = $(FROCT_ROOT)/constraints/froct_part.func.sdc

# Map each module on its own
# ABC maps the engine's multipliers about 40 ps faster module by module than
# in one flat netlist, for 13% more cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Twiddle tables
# The engine's and the depth twiddle's factor tables are constant, so their
# inferred memories of up to 4,416 bits become logic, not storage.
export SYNTH_MEMORY_MAX_BITS = 8192
