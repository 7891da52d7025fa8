# Camas-EVS top level
include = "signoff/camas_evs.limits.toml"
design = "designs/camas_evs.json"

[files]
synth = "build/camas_evs/synth.v"
odb = "build/camas_evs/final.odb"
gds = "build/camas_evs/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["flow/sdc/camas_evs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/camas_evs_shift.sdc"]

# Port budgets beside the specification's. The raw resets are asynchronous
# and take no budget. The scan ports are timed only in shift, and every
# functional port takes the scan budget there.

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Hardened partitions

[[macro]]
name = "camas_slice"
lef = "build/camas_slice/camas_slice.lef"
gds = "build/camas_slice/final.gds"
lib = { slow = "build/camas_slice/camas_slice_slow.lib", typical = "build/camas_slice/camas_slice_typical.lib", fast = "build/camas_slice/camas_slice_fast.lib" }

[[macro]]
name = "camas_delivery"
lef = "build/camas_delivery/camas_delivery.lef"
gds = "build/camas_delivery/final.gds"
lib = { slow = "build/camas_delivery/camas_delivery_slow.lib", typical = "build/camas_delivery/camas_delivery_typical.lib", fast = "build/camas_delivery/camas_delivery_fast.lib" }

# Register files inside the partitions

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

# Raw resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its two-stage camas_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset synchronizer stages are no scan flip-flops, so the chains leave them whole in shift"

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

# Sweep of every queue, share and register, whose runs count for mutants and coverage
[[extra_bench]]
top = "camas_sweep_tb"
files = ["tests/camas_sweep_tb.sv"]
plusargs = ["+test=sweep_single", "+test=sweep_pairs", "+test=sweep_wide", "+test=sweep_shares"]
