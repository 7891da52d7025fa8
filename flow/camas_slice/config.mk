# Queue slice synthesis

export DESIGN_NAME = camas_slice
export VERILOG_FILES = $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/common/*.v))

include flow/synth.mk
