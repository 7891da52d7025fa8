# Top level synthesis

export DESIGN_NAME = camas_evs
export VERILOG_FILES = $(sort $(wildcard rtl/top/*.v rtl/slice/*.v rtl/delivery/*.v rtl/common/*.v))

include flow/synth.mk

# Keep the hardened partitions as black boxes
export SYNTH_BLACKBOXES = camas_slice camas_delivery
