#!/bin/bash
# Simulation of one own bench, tests/BENCH_tb.v, on the RTL of the top and
# the macro models. The bench prints its verdict last: BENCH PASS or BENCH
# FAIL, with the bench's name in capitals and '-' for '_' (four_state gives
# FOUR-STATE PASS).

set -u

usage="usage: scripts/rtl_sim.sh BENCH OUT_DIR [REPLACEMENT.v ...]"
bench="${1:?$usage}"
out="${2:?$usage}"
shift 2
mkdir -p "$out"
verdict_name=$(echo "$bench" | tr 'a-z_' 'A-Z-')
if [ ! -f "tests/${bench}_tb.v" ]; then
    echo "FAIL: missing tests/${bench}_tb.v"
    exit 1
fi

# Check the tools, so that nothing is skipped quietly
for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool is not on PATH"
        exit 1
    fi
done

# Collect the RTL, the macro models and the clock gate's model. A file given
# on the command line replaces the one of the same name.
sources=()
for file in rtl/top/*.v rtl/slice/*.v rtl/delivery/*.v rtl/common/*.v sim/fakeregfile_*.v tests/icg_model.sv; do
    replaced=0
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            replaced=1
        fi
    done
    if [ $replaced -eq 0 ]; then
        sources+=("$file")
    fi
done
for replacement in "$@"; do
    if [ ! -f "$replacement" ]; then
        echo "FAIL: missing $replacement"
        exit 1
    fi
    echo "$bench: $replacement replaces the file of its name"
    sources+=("$replacement")
done

# Compile
echo "$bench: compiling ${#sources[@]} files"
if ! iverilog -g2012 -o "$out/$bench.vvp" -s "${bench}_tb" "tests/${bench}_tb.v" "${sources[@]}" \
        > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "FAIL: compilation, see $out/compile.log"
    exit 1
fi

# Run, and judge the bench's last line
timeout 1800 vvp -n "$out/$bench.vvp" 2>&1 | tee "$out/run.log"
verdict=$(grep -E "^$verdict_name (PASS|FAIL)" "$out/run.log" | tail -1)
if [ "$verdict" != "$verdict_name PASS" ]; then
    echo "FAIL: ${verdict:-the bench gave no verdict}, see $out/run.log"
    exit 1
fi
echo "PASS: $bench simulation, log in $out/run.log"
