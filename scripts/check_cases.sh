#!/bin/bash
# Good and bad inputs of the project's own checks

set -u

out="${1:?usage: scripts/check_cases.sh OUT_DIR PLACED_DB FLOORPLAN_DB}"
placed="${2:?placed database of the delivery partition}"
floorplan="${3:?floorplan database of the delivery partition}"
cases=tests/cases/checks
mkdir -p "$out"
misses=0

# Run one case and look for the line that it must print
expect() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$out/$name.log" 2>&1
    if grep -qE "$pattern" "$out/$name.log"; then
        echo "ok   $name: $(grep -m1 -E "$pattern" "$out/$name.log")"
    else
        echo "MISS $name: no line matches '$pattern', see $out/$name.log"
        misses=$((misses + 1))
    fi
}

# Build the databases
echo "cases: writing databases to $out"
if ! CASES_OUT="$out" PLACED="$placed" FLOORPLAN="$floorplan" \
        openroad -exit -no_init -threads 1 $cases/make_cases.tcl > "$out/make_cases.log" 2>&1 \
        || ! grep -q "Cases written" "$out/make_cases.log"; then
    echo "FAIL: the case databases were not written, see $out/make_cases.log"
    exit 1
fi

# Run the target checks on one level
targets() {
    env "$@" openroad -exit -no_init -threads 1 scripts/check_targets.tcl
}

echo "cases: target checks"
expect top_good '^targets: 2 check' targets CHECK_LEVELS=camas_evs DB_camas_evs=$out/top_good.odb FINAL_camas_evs=$out/top_good.odb ROUTED_DB_camas_evs=$out/top_good.odb
expect top_channel '^FAIL camas_evs channel u_delivery to u_slice2: 15' \
    targets CHECK_LEVELS=camas_evs DB_camas_evs=$out/top_channel.odb FINAL_camas_evs=$out/top_channel.odb ROUTED_DB_camas_evs=$out/top_channel.odb
expect top_pins '^FAIL camas_evs pins dlv_\*: 1 pins, 1 off' \
    targets CHECK_LEVELS=camas_evs DB_camas_evs=$out/top_pins.odb FINAL_camas_evs=$out/top_pins.odb ROUTED_DB_camas_evs=$out/top_pins.odb
expect top_high '^FAIL camas_evs signal layers: .*M8' \
    targets CHECK_LEVELS=camas_evs DB_camas_evs=$out/top_high.odb FINAL_camas_evs=$out/top_high.odb ROUTED_DB_camas_evs=$out/top_high.odb
expect delivery_cells '^PASS camas_delivery cells: 2[0-9]{4} placed' targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$placed
expect delivery_unplaced '^FAIL camas_delivery cells: 0 placed, 2[0-9]{4} unplaced' \
    targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$floorplan
expect delivery_missing '^FAIL camas_delivery placed database: .* is missing' \
    targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$out/no_such.odb
expect slvt '^FAIL camas_delivery slvt' targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$out/slvt.odb FINAL_camas_delivery=$out/slvt.odb
expect supply_pin '^FAIL camas_delivery supply pins: .*VDD on M5' \
    targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$out/supply_pin.odb
expect utilization_good '^PASS camas_delivery utilization' \
    targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$placed FLOORPLAN_DB_camas_delivery=$floorplan
expect utilization_low '^FAIL camas_delivery utilization' \
    targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$placed FLOORPLAN_DB_camas_delivery=$out/floorplan_low.odb
expect routed_good '^PASS camas_delivery signal layers' \
    targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$placed ROUTED_DB_camas_delivery=$out/routed_good.odb
expect routed_high '^FAIL camas_delivery signal layers: .*M7' \
    targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$placed ROUTED_DB_camas_delivery=$out/routed_high.odb
expect routed_missing '^FAIL camas_delivery routed database: .* is missing' \
    targets CHECK_LEVELS=camas_delivery DB_camas_delivery=$placed ROUTED_DB_camas_delivery=$out/no_such.odb

echo "cases: IR drop"
expect ir_good '^ir: PASS' python3 scripts/check_ir.py --top $cases/ir_top.json \
    --partition $cases/ir_slice.json --partition $cases/ir_delivery.json
expect ir_high '^FAIL ir VDD: 3.020%' python3 scripts/check_ir.py --top $cases/ir_top_high.json \
    --partition $cases/ir_slice.json --partition $cases/ir_delivery.json
expect ir_no_figure '^FAIL ir input: .*no ir_drop_pct' python3 scripts/check_ir.py --top $cases/ir_top.json \
    --partition $cases/ir_slice.json --partition $cases/ir_no_figure.json
expect ir_missing '^FAIL ir input: .*No such file' python3 scripts/check_ir.py --top $out/no_such.json \
    --partition $cases/ir_slice.json

echo "cases: four-state simulation"
sed -f $cases/four_state_no_credit_reset.sed rtl/delivery/camas_delivery_output.v > "$out/camas_delivery_output.v"
if cmp -s rtl/delivery/camas_delivery_output.v "$out/camas_delivery_output.v"; then
    echo "MISS four_state_fault: the sed script no longer changes camas_delivery_output.v"
    misses=$((misses + 1))
else
    expect four_state_fault '^ERROR delivery crd_valid is unknown' \
        scripts/rtl_sim.sh four_state "$out/four_state_fault" "$out/camas_delivery_output.v"
fi

echo "cases: flat timing"
expect flat_missing '^FAIL inputs: 9 missing' env FLAT_RUNS=$out/no_such sta -no_splash -exit -threads 1 scripts/flat_timing.tcl

# Cut the delivery partition's slow parasitics after half of its nets
delivery=build/signoff/camas_delivery
truncated=$out/flat_truncated
mkdir -p $truncated/parasitics
ln -sfn "$PWD/$delivery/layout" $truncated/layout
ln -sfn "$PWD/$delivery/parasitics/FF.spef" $truncated/parasitics/FF.spef
nets=$(grep -c '^\*D_NET' $delivery/parasitics/SS.spef)
awk -v keep=$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' \
    $delivery/parasitics/SS.spef > $truncated/parasitics/SS.spef
expect flat_truncated '^FAIL parasitics slow: [1-9][0-9]* loaded drivers without parasitics \(u_delivery' \
    env FLAT_camas_delivery=$truncated sta -no_splash -exit -threads 1 scripts/flat_timing.tcl

echo "cases: clock report"
expect clock_missing '^FAIL clock report of camas_delivery: missing .*final.v' \
    env LEVEL=camas_delivery CLOCK_RUNS=$out/no_such sta -no_splash -exit -threads 1 scripts/clock_report.tcl
expect clock_corner '^FAIL clock report of camas_delivery: no corner hot' \
    env LEVEL=camas_delivery CLOCK_CORNER=hot sta -no_splash -exit -threads 1 scripts/clock_report.tcl

echo "cases: $misses miss(es)"
exit $((misses ? 1 : 0))
