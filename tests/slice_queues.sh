#!/bin/bash
# Lint, elaborate and synthesize camas_slice at several values of QUEUES
#
# Usage: tests/slice_queues.sh [QUEUES ...]   (default: 24 32 48)
# Logs go to $SLICE_QUEUES_OUT, by default build/slice_queues/.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="${SLICE_QUEUES_OUT:-$root/build/slice_queues}"
values=("$@")
if [ ${#values[@]} -eq 0 ]; then
    values=(24 32 48)
fi
mkdir -p "$out"

# Check the tools and kit files first, so that nothing is skipped quietly
for tool in verilator yosys; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool is not on PATH"
        exit 1
    fi
done
lib_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM"
libs="$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/fakeregfile_128x64.lib"
for lib in $libs; do
    if [ ! -f "$lib" ]; then
        echo "FAIL: missing $lib"
        exit 1
    fi
done

sources="$(echo "$root"/rtl/slice/*.v) $root/rtl/common/camas_clock_gate.v"
sources="$sources $root/rtl/common/camas_rf_128x64.v $root/rtl/common/camas_ring_node.v"
sources="$sources $root/rtl/common/camas_sync.v"

# Lint waivers. Scan inputs are read only after scan insertion, and the ring
# slot bits that are written as zero are never read back.
waivers="$out/waivers.vlt"
cat > "$waivers" <<'VLT'
`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/camas_slice.v" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/camas_slice.v" -match "*'copy_read_data'[63:11]*"
lint_off -rule UNUSEDSIGNAL -file "*/camas_slice.v" -match "*'ring2_read_data'[63:32]*"
VLT

# The kit's clock gate cell is a black box for lint
stub="$out/ICGx1_ASAP7_75t_R.v"
cat > "$stub" <<'STUB'
module ICGx1_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    assign GCLK = CLK & (ENA | SE);
endmodule
STUB

status=0
for queues in "${values[@]}"; do
    echo "QUEUES=$queues: lint"
    if ! verilator --lint-only -Wall --top-module camas_slice -GQUEUES="$queues" \
            "$waivers" $sources "$stub" "$root/sim/fakeregfile_128x64.v" \
            > "$out/lint_$queues.log" 2>&1; then
        echo "FAIL: QUEUES=$queues, lint:"
        grep '^%' "$out/lint_$queues.log" | head -10
        status=1
        continue
    fi

    echo "QUEUES=$queues: elaborate with slang"
    if ! yosys -q -l "$out/slang_$queues.log" -p "
            read_liberty -lib $(echo $libs | sed 's/ /; read_liberty -lib /')
            read_slang -G QUEUES=$queues --top camas_slice $sources
            hierarchy -check -top camas_slice
            proc
            check -assert" > /dev/null 2>&1; then
        echo "FAIL: QUEUES=$queues, slang elaboration:"
        grep -i "error" "$out/slang_$queues.log" | head -5
        status=1
        continue
    fi

    echo "QUEUES=$queues: synthesize"
    if ! yosys -q -l "$out/synth_$queues.log" -p "
            read_liberty -lib $(echo $libs | sed 's/ /; read_liberty -lib /')
            read_verilog -sv $sources
            chparam -set QUEUES $queues camas_slice
            hierarchy -check -top camas_slice
            synth -top camas_slice
            check -assert
            tee -o $out/synth_$queues.stat stat" > /dev/null 2>&1; then
        echo "FAIL: QUEUES=$queues, synthesis:"
        grep -i "error" "$out/synth_$queues.log" | head -5
        status=1
        continue
    fi

    # Report the generic cell count of the whole hierarchy
    cells=$(awk '/design hierarchy/ {found = 1} found && /cells$/ {print $1; exit}' "$out/synth_$queues.stat")
    if [ -z "$cells" ]; then
        echo "FAIL: QUEUES=$queues, no cell count in $out/synth_$queues.stat"
        status=1
        continue
    fi
    echo "QUEUES=$queues: PASS, $cells generic cells"
done

if [ $status -ne 0 ]; then
    echo "slice_queues: FAIL"
else
    echo "slice_queues: PASS"
fi
exit $status
