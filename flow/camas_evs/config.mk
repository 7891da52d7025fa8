# Top level synthesis

export DESIGN_NAME = camas_evs
export VERILOG_FILES = $(sort $(wildcard rtl/top/*.v rtl/slice/*.v rtl/delivery/*.v rtl/common/*.v))

include flow/synth.mk

# Keep the hardened partitions as black boxes, and flatten the rest, which
# is small and which the hierarchical flow cannot cost around a black box
export SYNTH_BLACKBOXES = camas_slice camas_delivery
export SYNTH_HIERARCHICAL = 0
