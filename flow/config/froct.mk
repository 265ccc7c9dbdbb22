# Top-level synthesis

include $(dir $(lastword $(MAKEFILE_LIST)))asap7.mk

export DESIGN_NAME = froct
export DESIGN_NICKNAME = froct
export VERILOG_FILES := $(call froct_files,design.json)
export SDC_FILE = $(FROCT_ROOT)/constraints/froct.func.sdc

# Partition
# The partition is hardened on its own, so the top keeps it as an instance of its ports.
export SYNTH_BLACKBOXES = froct_part
export SYNTH_CANONICALIZE_TCL = $(FROCT_ROOT)/flow/config/froct_blackbox.tcl
