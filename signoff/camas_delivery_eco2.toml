# Camas-EVS delivery partition, ECO 2, orphan completion
include = "signoff/camas_delivery.limits.toml"
design = "$description"

# The ECO layouts, the base and the design description, which -D eco_root,
# -D base and -D description move for a trial layout. A description names
# its RTL copies under its own build root.
[vars]
eco_root = "build/eco"
base = "build/camas_delivery"
description = "designs/camas_delivery_eco2.json"

[files]
synth = "$eco_root/camas_delivery_rev2/synth.v"
odb = "$eco_root/camas_delivery_rev2/final.odb"
gds = "$eco_root/camas_delivery_rev2/final.gds"

# The ECO starts from the routed ECO 1 revision. Floorplan, pins and clock
# tree stay as they are, and each new flop is a new sink of an existing leaf.
[frozen]
start = "$eco_root/camas_delivery_rev1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_completion.orphan*", "u_registers.status*"]
reason = "u_completion.orphan, the dropped token, and u_registers.status, the sticky STATUS bit 0, are the new flops of ECO 2 and join the clock leaves of their nearest flops"

# An ECO adds or moves at most 300 cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# Modes

[[mode]]
name = "func"
sdc = ["flow/sdc/camas_delivery_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/camas_delivery_shift.sdc"]

# Port budgets. Every partition port is registered inside, and the top keeps
# 60% of the core period for its wire, so each side of a core-clock path
# across the top has 20% (222 ps) and the outside takes the other 889 ps.

[[timing.port]]
name = "*clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_reset", "ring_in_*", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 5.0

# Inputs from the other partition, and the core reset from the top's
# register, hold from 40 ps after the mean clock arrival: the sending
# partition holds its outputs to that by an output minimum of -40 ps, and the
# top's timing checks the reset
[[timing.port]]
name = ["core_reset", "slice_*"]
modes = ["func"]
input_ns = [0.04, 0.889]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["core_reset", "slice_*"]
modes = ["shift"]
input_ns = [0.04, 4.0]
driver = "BUFx2_ASAP7_75t_R"

# The completion link, and in shift mode the core scan inputs, come from the
# top's pins. The top holds them to 40 ps after the mean clock arrival on its
# own side, where the die budget of 450 ps (4 ns in shift) leaves room for
# hold delay.
[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.04, 0.889]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["cmp_*", "scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["shift"]
input_ns = [0.04, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register files of the kit, simulated by the project's own models

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.v"]

# Ring node crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_level"]
reason = "request level of the four-phase handshake, into u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack_level"]
reason = "acknowledge level of the four-phase handshake, into u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata"]
reason = "request held stable while its level crosses, and used only once the synchronized level starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_error", "u_ring_node.core_data"]
reason = "response held stable while the acknowledge crosses, and loaded only once the synchronized acknowledge arrives"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan ports are declared in the RTL and the chains are stitched after placement"
