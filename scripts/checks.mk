# Own checks of the targets that signoff does not measure

CHECKS := $(BUILD_ROOT)/checks

# Signoff's run folders, whose report.json the IR check reads
IR_TOP ?= build/signoff/camas_evs/report.json
IR_PARTITIONS ?= build/signoff/camas_slice/report.json build/signoff/camas_delivery/report.json

# Databases that the bad cases are made from
CASES_PLACED ?= $(BUILD_ROOT)/camas_delivery/3_3_detail_place.odb
CASES_FLOORPLAN ?= $(BUILD_ROOT)/camas_delivery/2_1_floorplan.odb

.PHONY: check-targets check-ir four-state scan-ports flat-timing clock-report scan-shift check-cases own-checks

# Cells, SLVT share, utilization, supply pins, channels, top pins and signal layers
check-targets:
	BUILD_ROOT=$(BUILD_ROOT) openroad -exit -no_init -threads 1 scripts/check_targets.tcl

# Static IR drop of the top and the worst partition together
check-ir:
	python3 scripts/check_ir.py --top $(IR_TOP) $(addprefix --partition ,$(IR_PARTITIONS))

# Four-state simulation of the RTL through reset, idle cycles and a few deliveries
four-state:
	scripts/rtl_sim.sh four_state $(CHECKS)/four_state

# The RTL drives every scan_out port low, at the top and at each partition
# instance, in both modes
scan-ports:
	scripts/rtl_sim.sh scan_ports $(CHECKS)/scan_ports

# Flat timing of the routed levels from signoff's run folders
flat-timing:
	@mkdir -p $(CHECKS)
	sta -no_splash -exit -threads 1 scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/flat_timing.log

# Clock insertion delay and skew of every level at each corner, from
# signoff's run folders
clock-report:
	@mkdir -p $(CHECKS)
	status=0; \
	for level in $(LEVELS); do \
	    for corner in slow typical fast; do \
	        LEVEL=$$level CLOCK_CORNER=$$corner BUILD_ROOT=$(BUILD_ROOT) sta -no_splash -exit -threads 1 scripts/clock_report.tcl \
	            > $(CHECKS)/clock_$${level}_$$corner.log 2>&1 || status=1; \
	        grep -E "^(camas|FAIL)" $(CHECKS)/clock_$${level}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

# Scan shift through every chain of each level's final netlist. The top is
# shifted linked with the partitions' final netlists, so its chains are
# checked through theirs.
SHIFT_NETLISTS_camas_slice := $(BUILD_ROOT)/camas_slice/final.v
SHIFT_NETLISTS_camas_delivery := $(BUILD_ROOT)/camas_delivery/final.v
SHIFT_NETLISTS_camas_evs := $(BUILD_ROOT)/camas_evs/final.v \
    $(foreach partition,$(PARTITIONS),$(BUILD_ROOT)/$(partition)/final.v)
SHIFT_BLOCKS_camas_evs := $(foreach partition,$(PARTITIONS),$(BUILD_ROOT)/$(partition)/scan_chains.txt)
SHIFT_JOBS ?= 2
SHIFT_TIMEOUT ?= 3600

.PHONY: $(addprefix scan-shift-,$(LEVELS))
scan-shift:
	$(MAKE) --no-print-directory --output-sync=target -k -j $(SHIFT_JOBS) $(addprefix scan-shift-,$(LEVELS))

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	@echo "== $*: scan shift"
	@mkdir -p $(CHECKS)/scan_shift
	python3 scripts/scan_shift.py $(addprefix --netlist ,$(SHIFT_NETLISTS_$*)) --chains $(BUILD_ROOT)/$*/scan_chains.txt \
	    $(addprefix --block ,$(SHIFT_BLOCKS_$*)) --timeout $(SHIFT_TIMEOUT) --work $(CHECKS)/scan_shift/$* \
	    > $(CHECKS)/scan_shift/$*.log 2>&1 || { tail -20 $(CHECKS)/scan_shift/$*.log; exit 1; }
	@grep -E "^(Chain |Scan flops|SCAN SHIFT)" $(CHECKS)/scan_shift/$*.log

# Every own check on its good and bad inputs
check-cases:
	scripts/check_cases.sh $(CHECKS)/cases $(CASES_PLACED) $(CASES_FLOORPLAN)

# Each part runs to its end, and the target fails if any did
own-checks:
	status=0; \
	for target in check-targets check-ir four-state scan-ports flat-timing clock-report scan-shift; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
