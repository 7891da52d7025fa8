# Synthesis settings shared by every level

export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Map adders and flops for speed
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Synthesize flat. Keeping the queue modules maps the slice ten times
# faster, but its placed timing is 130 ps worse.
export SYNTH_HIERARCHICAL = 0

# The RTL instantiates ICGx1_ASAP7_75t_R, so the RVT sequential cells are
# read as well. The Makefile bars every RVT flop and latch from mapping.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The slice FIFOs and queue tables are flip-flop arrays by design
export SYNTH_MEMORY_MAX_BITS = 16384
