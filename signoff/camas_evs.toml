# Camas-EVS top level
include = "signoff/camas_evs.limits.toml"
design = "designs/camas_evs.json"

# The build folder, which -D build_root=FOLDER moves for a trial layout
[vars]
build_root = "build"

[files]
synth = "$build_root/camas_evs/synth.v"
odb = "$build_root/camas_evs/final.odb"
gds = "$build_root/camas_evs/final.gds"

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
lef = "$build_root/camas_slice/camas_slice.lef"
gds = "$build_root/camas_slice/final.gds"
lib = { slow = "$build_root/camas_slice/camas_slice_slow.lib", typical = "$build_root/camas_slice/camas_slice_typical.lib", fast = "$build_root/camas_slice/camas_slice_fast.lib" }

[[macro]]
name = "camas_delivery"
lef = "$build_root/camas_delivery/camas_delivery.lef"
gds = "$build_root/camas_delivery/final.gds"
lib = { slow = "$build_root/camas_delivery/camas_delivery_slow.lib", typical = "$build_root/camas_delivery/camas_delivery_typical.lib", fast = "$build_root/camas_delivery/camas_delivery_fast.lib" }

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

# Supply bumps. Each 16 um pad feeds the M9 strap of its own net under it,
# taken as five points 3 um apart along the strap. The positions follow the
# outline and come from the power grid stage (BUILD/power_sources.toml).

[power]
mode = "func"
sources.VDD = [
    ["M9", 17.880, 11.887], ["M9", 17.880, 14.887], ["M9", 17.880, 17.887], ["M9", 17.880, 20.887], ["M9", 17.880, 23.887],
    ["M9", 17.880, 83.438], ["M9", 17.880, 86.438], ["M9", 17.880, 89.438], ["M9", 17.880, 92.438], ["M9", 17.880, 95.438],
    ["M9", 50.280, 47.662], ["M9", 50.280, 50.662], ["M9", 50.280, 53.662], ["M9", 50.280, 56.662], ["M9", 50.280, 59.662],
    ["M9", 50.280, 119.212], ["M9", 50.280, 122.212], ["M9", 50.280, 125.212], ["M9", 50.280, 128.212], ["M9", 50.280, 131.212],
    ["M9", 82.680, 11.887], ["M9", 82.680, 14.887], ["M9", 82.680, 17.887], ["M9", 82.680, 20.887], ["M9", 82.680, 23.887],
    ["M9", 82.680, 83.438], ["M9", 82.680, 86.438], ["M9", 82.680, 89.438], ["M9", 82.680, 92.438], ["M9", 82.680, 95.438],
    ["M9", 115.080, 47.662], ["M9", 115.080, 50.662], ["M9", 115.080, 53.662], ["M9", 115.080, 56.662], ["M9", 115.080, 59.662],
    ["M9", 115.080, 119.212], ["M9", 115.080, 122.212], ["M9", 115.080, 125.212], ["M9", 115.080, 128.212], ["M9", 115.080, 131.212],
    ["M9", 147.480, 11.887], ["M9", 147.480, 14.887], ["M9", 147.480, 17.887], ["M9", 147.480, 20.887], ["M9", 147.480, 23.887],
    ["M9", 147.480, 83.438], ["M9", 147.480, 86.438], ["M9", 147.480, 89.438], ["M9", 147.480, 92.438], ["M9", 147.480, 95.438],
    ["M9", 179.880, 47.662], ["M9", 179.880, 50.662], ["M9", 179.880, 53.662], ["M9", 179.880, 56.662], ["M9", 179.880, 59.662],
    ["M9", 179.880, 119.212], ["M9", 179.880, 122.212], ["M9", 179.880, 125.212], ["M9", 179.880, 128.212], ["M9", 179.880, 131.212],
    ["M9", 212.280, 11.887], ["M9", 212.280, 14.887], ["M9", 212.280, 17.887], ["M9", 212.280, 20.887], ["M9", 212.280, 23.887],
    ["M9", 212.280, 83.438], ["M9", 212.280, 86.438], ["M9", 212.280, 89.438], ["M9", 212.280, 92.438], ["M9", 212.280, 95.438],
    ["M9", 244.680, 47.662], ["M9", 244.680, 50.662], ["M9", 244.680, 53.662], ["M9", 244.680, 56.662], ["M9", 244.680, 59.662],
    ["M9", 244.680, 119.212], ["M9", 244.680, 122.212], ["M9", 244.680, 125.212], ["M9", 244.680, 128.212], ["M9", 244.680, 131.212],
    ["M9", 277.080, 11.887], ["M9", 277.080, 14.887], ["M9", 277.080, 17.887], ["M9", 277.080, 20.887], ["M9", 277.080, 23.887],
    ["M9", 277.080, 83.438], ["M9", 277.080, 86.438], ["M9", 277.080, 89.438], ["M9", 277.080, 92.438], ["M9", 277.080, 95.438],
    ["M9", 309.480, 47.662], ["M9", 309.480, 50.662], ["M9", 309.480, 53.662], ["M9", 309.480, 56.662], ["M9", 309.480, 59.662],
    ["M9", 309.480, 119.212], ["M9", 309.480, 122.212], ["M9", 309.480, 125.212], ["M9", 309.480, 128.212], ["M9", 309.480, 131.212],
    ["M9", 341.880, 11.887], ["M9", 341.880, 14.887], ["M9", 341.880, 17.887], ["M9", 341.880, 20.887], ["M9", 341.880, 23.887],
    ["M9", 341.880, 83.438], ["M9", 341.880, 86.438], ["M9", 341.880, 89.438], ["M9", 341.880, 92.438], ["M9", 341.880, 95.438],
    ["M9", 374.280, 47.662], ["M9", 374.280, 50.662], ["M9", 374.280, 53.662], ["M9", 374.280, 56.662], ["M9", 374.280, 59.662],
    ["M9", 374.280, 119.212], ["M9", 374.280, 122.212], ["M9", 374.280, 125.212], ["M9", 374.280, 128.212], ["M9", 374.280, 131.212],
    ["M9", 406.680, 11.887], ["M9", 406.680, 14.887], ["M9", 406.680, 17.887], ["M9", 406.680, 20.887], ["M9", 406.680, 23.887],
    ["M9", 406.680, 83.438], ["M9", 406.680, 86.438], ["M9", 406.680, 89.438], ["M9", 406.680, 92.438], ["M9", 406.680, 95.438],
    ["M9", 439.080, 47.662], ["M9", 439.080, 50.662], ["M9", 439.080, 53.662], ["M9", 439.080, 56.662], ["M9", 439.080, 59.662],
    ["M9", 439.080, 119.212], ["M9", 439.080, 122.212], ["M9", 439.080, 125.212], ["M9", 439.080, 128.212], ["M9", 439.080, 131.212],
    ["M9", 471.480, 11.887], ["M9", 471.480, 14.887], ["M9", 471.480, 17.887], ["M9", 471.480, 20.887], ["M9", 471.480, 23.887],
    ["M9", 471.480, 83.438], ["M9", 471.480, 86.438], ["M9", 471.480, 89.438], ["M9", 471.480, 92.438], ["M9", 471.480, 95.438],
    ["M9", 503.880, 47.662], ["M9", 503.880, 50.662], ["M9", 503.880, 53.662], ["M9", 503.880, 56.662], ["M9", 503.880, 59.662],
    ["M9", 503.880, 119.212], ["M9", 503.880, 122.212], ["M9", 503.880, 125.212], ["M9", 503.880, 128.212], ["M9", 503.880, 131.212],
    ["M9", 536.280, 11.887], ["M9", 536.280, 14.887], ["M9", 536.280, 17.887], ["M9", 536.280, 20.887], ["M9", 536.280, 23.887],
    ["M9", 536.280, 83.438], ["M9", 536.280, 86.438], ["M9", 536.280, 89.438], ["M9", 536.280, 92.438], ["M9", 536.280, 95.438],
    ["M9", 568.680, 47.662], ["M9", 568.680, 50.662], ["M9", 568.680, 53.662], ["M9", 568.680, 56.662], ["M9", 568.680, 59.662],
    ["M9", 568.680, 119.212], ["M9", 568.680, 122.212], ["M9", 568.680, 125.212], ["M9", 568.680, 128.212], ["M9", 568.680, 131.212],
    ["M9", 601.080, 11.887], ["M9", 601.080, 14.887], ["M9", 601.080, 17.887], ["M9", 601.080, 20.887], ["M9", 601.080, 23.887],
    ["M9", 601.080, 83.438], ["M9", 601.080, 86.438], ["M9", 601.080, 89.438], ["M9", 601.080, 92.438], ["M9", 601.080, 95.438],
    ["M9", 633.480, 47.662], ["M9", 633.480, 50.662], ["M9", 633.480, 53.662], ["M9", 633.480, 56.662], ["M9", 633.480, 59.662],
    ["M9", 633.480, 119.212], ["M9", 633.480, 122.212], ["M9", 633.480, 125.212], ["M9", 633.480, 128.212], ["M9", 633.480, 131.212],
    ["M9", 665.880, 11.887], ["M9", 665.880, 14.887], ["M9", 665.880, 17.887], ["M9", 665.880, 20.887], ["M9", 665.880, 23.887],
    ["M9", 665.880, 83.438], ["M9", 665.880, 86.438], ["M9", 665.880, 89.438], ["M9", 665.880, 92.438], ["M9", 665.880, 95.438],
    ["M9", 698.280, 47.662], ["M9", 698.280, 50.662], ["M9", 698.280, 53.662], ["M9", 698.280, 56.662], ["M9", 698.280, 59.662],
    ["M9", 698.280, 119.212], ["M9", 698.280, 122.212], ["M9", 698.280, 125.212], ["M9", 698.280, 128.212], ["M9", 698.280, 131.212],
    ["M9", 730.680, 11.887], ["M9", 730.680, 14.887], ["M9", 730.680, 17.887], ["M9", 730.680, 20.887], ["M9", 730.680, 23.887],
    ["M9", 730.680, 83.438], ["M9", 730.680, 86.438], ["M9", 730.680, 89.438], ["M9", 730.680, 92.438], ["M9", 730.680, 95.438],
]
sources.VSS = [
    ["M9", 15.880, 47.662], ["M9", 15.880, 50.662], ["M9", 15.880, 53.662], ["M9", 15.880, 56.662], ["M9", 15.880, 59.662],
    ["M9", 15.880, 119.212], ["M9", 15.880, 122.212], ["M9", 15.880, 125.212], ["M9", 15.880, 128.212], ["M9", 15.880, 131.212],
    ["M9", 48.280, 11.887], ["M9", 48.280, 14.887], ["M9", 48.280, 17.887], ["M9", 48.280, 20.887], ["M9", 48.280, 23.887],
    ["M9", 48.280, 83.438], ["M9", 48.280, 86.438], ["M9", 48.280, 89.438], ["M9", 48.280, 92.438], ["M9", 48.280, 95.438],
    ["M9", 80.680, 47.662], ["M9", 80.680, 50.662], ["M9", 80.680, 53.662], ["M9", 80.680, 56.662], ["M9", 80.680, 59.662],
    ["M9", 80.680, 119.212], ["M9", 80.680, 122.212], ["M9", 80.680, 125.212], ["M9", 80.680, 128.212], ["M9", 80.680, 131.212],
    ["M9", 113.080, 11.887], ["M9", 113.080, 14.887], ["M9", 113.080, 17.887], ["M9", 113.080, 20.887], ["M9", 113.080, 23.887],
    ["M9", 113.080, 83.438], ["M9", 113.080, 86.438], ["M9", 113.080, 89.438], ["M9", 113.080, 92.438], ["M9", 113.080, 95.438],
    ["M9", 145.480, 47.662], ["M9", 145.480, 50.662], ["M9", 145.480, 53.662], ["M9", 145.480, 56.662], ["M9", 145.480, 59.662],
    ["M9", 145.480, 119.212], ["M9", 145.480, 122.212], ["M9", 145.480, 125.212], ["M9", 145.480, 128.212], ["M9", 145.480, 131.212],
    ["M9", 177.880, 11.887], ["M9", 177.880, 14.887], ["M9", 177.880, 17.887], ["M9", 177.880, 20.887], ["M9", 177.880, 23.887],
    ["M9", 177.880, 83.438], ["M9", 177.880, 86.438], ["M9", 177.880, 89.438], ["M9", 177.880, 92.438], ["M9", 177.880, 95.438],
    ["M9", 210.280, 47.662], ["M9", 210.280, 50.662], ["M9", 210.280, 53.662], ["M9", 210.280, 56.662], ["M9", 210.280, 59.662],
    ["M9", 210.280, 119.212], ["M9", 210.280, 122.212], ["M9", 210.280, 125.212], ["M9", 210.280, 128.212], ["M9", 210.280, 131.212],
    ["M9", 242.680, 11.887], ["M9", 242.680, 14.887], ["M9", 242.680, 17.887], ["M9", 242.680, 20.887], ["M9", 242.680, 23.887],
    ["M9", 242.680, 83.438], ["M9", 242.680, 86.438], ["M9", 242.680, 89.438], ["M9", 242.680, 92.438], ["M9", 242.680, 95.438],
    ["M9", 275.080, 47.662], ["M9", 275.080, 50.662], ["M9", 275.080, 53.662], ["M9", 275.080, 56.662], ["M9", 275.080, 59.662],
    ["M9", 275.080, 119.212], ["M9", 275.080, 122.212], ["M9", 275.080, 125.212], ["M9", 275.080, 128.212], ["M9", 275.080, 131.212],
    ["M9", 307.480, 11.887], ["M9", 307.480, 14.887], ["M9", 307.480, 17.887], ["M9", 307.480, 20.887], ["M9", 307.480, 23.887],
    ["M9", 307.480, 83.438], ["M9", 307.480, 86.438], ["M9", 307.480, 89.438], ["M9", 307.480, 92.438], ["M9", 307.480, 95.438],
    ["M9", 339.880, 47.662], ["M9", 339.880, 50.662], ["M9", 339.880, 53.662], ["M9", 339.880, 56.662], ["M9", 339.880, 59.662],
    ["M9", 339.880, 119.212], ["M9", 339.880, 122.212], ["M9", 339.880, 125.212], ["M9", 339.880, 128.212], ["M9", 339.880, 131.212],
    ["M9", 372.280, 11.887], ["M9", 372.280, 14.887], ["M9", 372.280, 17.887], ["M9", 372.280, 20.887], ["M9", 372.280, 23.887],
    ["M9", 372.280, 83.438], ["M9", 372.280, 86.438], ["M9", 372.280, 89.438], ["M9", 372.280, 92.438], ["M9", 372.280, 95.438],
    ["M9", 404.680, 47.662], ["M9", 404.680, 50.662], ["M9", 404.680, 53.662], ["M9", 404.680, 56.662], ["M9", 404.680, 59.662],
    ["M9", 404.680, 119.212], ["M9", 404.680, 122.212], ["M9", 404.680, 125.212], ["M9", 404.680, 128.212], ["M9", 404.680, 131.212],
    ["M9", 437.080, 11.887], ["M9", 437.080, 14.887], ["M9", 437.080, 17.887], ["M9", 437.080, 20.887], ["M9", 437.080, 23.887],
    ["M9", 437.080, 83.438], ["M9", 437.080, 86.438], ["M9", 437.080, 89.438], ["M9", 437.080, 92.438], ["M9", 437.080, 95.438],
    ["M9", 469.480, 47.662], ["M9", 469.480, 50.662], ["M9", 469.480, 53.662], ["M9", 469.480, 56.662], ["M9", 469.480, 59.662],
    ["M9", 469.480, 119.212], ["M9", 469.480, 122.212], ["M9", 469.480, 125.212], ["M9", 469.480, 128.212], ["M9", 469.480, 131.212],
    ["M9", 501.880, 11.887], ["M9", 501.880, 14.887], ["M9", 501.880, 17.887], ["M9", 501.880, 20.887], ["M9", 501.880, 23.887],
    ["M9", 501.880, 83.438], ["M9", 501.880, 86.438], ["M9", 501.880, 89.438], ["M9", 501.880, 92.438], ["M9", 501.880, 95.438],
    ["M9", 534.280, 47.662], ["M9", 534.280, 50.662], ["M9", 534.280, 53.662], ["M9", 534.280, 56.662], ["M9", 534.280, 59.662],
    ["M9", 534.280, 119.212], ["M9", 534.280, 122.212], ["M9", 534.280, 125.212], ["M9", 534.280, 128.212], ["M9", 534.280, 131.212],
    ["M9", 566.680, 11.887], ["M9", 566.680, 14.887], ["M9", 566.680, 17.887], ["M9", 566.680, 20.887], ["M9", 566.680, 23.887],
    ["M9", 566.680, 83.438], ["M9", 566.680, 86.438], ["M9", 566.680, 89.438], ["M9", 566.680, 92.438], ["M9", 566.680, 95.438],
    ["M9", 599.080, 47.662], ["M9", 599.080, 50.662], ["M9", 599.080, 53.662], ["M9", 599.080, 56.662], ["M9", 599.080, 59.662],
    ["M9", 599.080, 119.212], ["M9", 599.080, 122.212], ["M9", 599.080, 125.212], ["M9", 599.080, 128.212], ["M9", 599.080, 131.212],
    ["M9", 631.480, 11.887], ["M9", 631.480, 14.887], ["M9", 631.480, 17.887], ["M9", 631.480, 20.887], ["M9", 631.480, 23.887],
    ["M9", 631.480, 83.438], ["M9", 631.480, 86.438], ["M9", 631.480, 89.438], ["M9", 631.480, 92.438], ["M9", 631.480, 95.438],
    ["M9", 663.880, 47.662], ["M9", 663.880, 50.662], ["M9", 663.880, 53.662], ["M9", 663.880, 56.662], ["M9", 663.880, 59.662],
    ["M9", 663.880, 119.212], ["M9", 663.880, 122.212], ["M9", 663.880, 125.212], ["M9", 663.880, 128.212], ["M9", 663.880, 131.212],
    ["M9", 696.280, 11.887], ["M9", 696.280, 14.887], ["M9", 696.280, 17.887], ["M9", 696.280, 20.887], ["M9", 696.280, 23.887],
    ["M9", 696.280, 83.438], ["M9", 696.280, 86.438], ["M9", 696.280, 89.438], ["M9", 696.280, 92.438], ["M9", 696.280, 95.438],
    ["M9", 728.680, 47.662], ["M9", 728.680, 50.662], ["M9", 728.680, 53.662], ["M9", 728.680, 56.662], ["M9", 728.680, 59.662],
    ["M9", 728.680, 119.212], ["M9", 728.680, 122.212], ["M9", 728.680, 125.212], ["M9", 728.680, 128.212], ["M9", 728.680, 131.212],
]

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

[[crossing]]
scheme = "static"
from = ["scan_in[16]"]
to = ["u_slice0.scan_in"]
modes = ["func"]
reason = "ring chain scan input, held unused in func: every scan flop of the slice's ring chain takes its scan input only while scan_en is 1, and func holds scan_en at 0; the slice's view keeps the pin's ring_clk check because the slice's own func SDC times scan_in[3], while the top's func SDC false-paths every scan input"

[[crossing]]
scheme = "static"
from = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]"]
to = ["u_slice0.scan_in", "u_slice1.scan_in", "u_slice2.scan_in", "u_slice3.scan_in", "u_delivery.scan_in"]
modes = ["func"]
reason = "core chain scan inputs, held unused in func: every scan flop of the partitions' core chains takes its scan input only while scan_en is 1, and func holds scan_en at 0; the partitions' views keep the pins' clk checks so that shift times these paths, while the top's func SDC false-paths every scan input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan ports are declared in the RTL and the chains are stitched after placement"

# Sweep of every queue, share and register, and of every queue alone at full rate, whose runs
# count for mutants and coverage
[[extra_bench]]
top = "camas_sweep_tb"
files = ["tests/camas_sweep_tb.sv"]
plusargs = ["+test=sweep_single", "+test=sweep_pairs", "+test=sweep_wide", "+test=sweep_shares", "+test=sweep_rates"]

# The RTL drives every scan_out port low (doc/interface.rst, Ports). No
# bench of signoff's can judge that, because gate-level simulation runs the
# same benches on the final netlist, where scan_out follows the chains; the
# project's scan port test does, at the top's ports and at each partition's
[[fault]]
name = "delivery_scan_out_high"
patch = "tests/faults/delivery_scan_out_high.patch"
command = "make scan-ports"
says = "ERROR camas_evs scan_out reads 00001000000000000"
