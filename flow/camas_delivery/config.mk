# Delivery partition synthesis

export DESIGN_NAME = camas_delivery
export VERILOG_FILES = $(sort $(wildcard rtl/delivery/*.v)) $(sort $(wildcard rtl/common/*.v))

include flow/synth.mk
