# Delivery partition ECO revisions

BUILD_ROOT ?= build
THREADS ?= 4

ECO_ROOT := $(BUILD_ROOT)/eco
ECO_TREES := rtl doc model tb designs sim
ECO_1_PATCHES := $(sort $(wildcard eco/1_reorder_priority/*.patch))
ECO_2_PATCHES := $(sort $(wildcard eco/2_orphan_completion/*.patch))

# A hunk that does not apply exactly fails the target, and its .rej file stays in the copy
ECO_PATCH := patch -p1 --forward --fuzz=0 --no-backup-if-mismatch

# RTL that the bench is built on. Set it to rtl to run the patched bench on
# the frozen RTL, where full_lists, core_reset and orphan must fail.
ECO_BENCH_RTL ?= $(ECO_ROOT)/rev2/rtl
ECO_BENCH := $(ECO_ROOT)/bench

# Copy whose partition bench runs, and the RTL that it is built on. With
# ECO_PARTITION_RTL=rtl the rev2 bench must fail ordered, reorder_full and orphan.
ECO_PARTITION_REV ?= rev2
ECO_PARTITION_RTL ?= $(ECO_ROOT)/$(ECO_PARTITION_REV)/rtl
ECO_PARTITION_BENCH := $(ECO_ROOT)/partition_bench
ECO_PARTITION_COMMON := camas_clock_gate.v camas_rf_128x64.v camas_rf_64x64.v camas_ring_node.v camas_sync.v

.PHONY: eco-rtl eco-bench eco-partition-bench

# rev1 carries ECO 1, rev2 carries ECO 1 and then ECO 2
eco-rtl:
	rm -rf $(ECO_ROOT)/rev1 $(ECO_ROOT)/rev2
	mkdir -p $(ECO_ROOT)/rev1
	cp -r $(ECO_TREES) $(ECO_ROOT)/rev1/
	for patch in $(ECO_1_PATCHES); do \
	    echo "== rev1: $$patch"; \
	    $(ECO_PATCH) -d $(ECO_ROOT)/rev1 < $$patch || exit 1; \
	done
	cp -r $(ECO_ROOT)/rev1 $(ECO_ROOT)/rev2
	for patch in $(ECO_2_PATCHES); do \
	    echo "== rev2: $$patch"; \
	    $(ECO_PATCH) -d $(ECO_ROOT)/rev2 < $$patch || exit 1; \
	done
	@echo "== eco: $(ECO_ROOT)/rev1 and $(ECO_ROOT)/rev2 written"

# Every run that the rev2 design lists, from the rev2 copy's root, THREADS at a time
eco-bench: eco-rtl
	@echo "== eco: bench on $(ECO_BENCH_RTL)"
	rm -rf $(ECO_BENCH)
	mkdir -p $(ECO_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(THREADS) --top-module camas_tb \
	    --Mdir $(abspath $(ECO_BENCH))/obj -o camas_tb tests/icg_model.sv $(wildcard $(ECO_ROOT)/rev2/sim/*.v) \
	    $(sort $(wildcard $(ECO_BENCH_RTL)/*/*.v)) $(ECO_ROOT)/rev2/tb/camas_tb.sv \
	    > $(ECO_BENCH)/build.log 2>&1 || { tail -30 $(ECO_BENCH)/build.log; exit 1; }
	grep -o '"+test=[a-z_]*"' $(ECO_ROOT)/rev2/designs/camas_evs.json | tr -d '"' > $(ECO_BENCH)/runs.txt
	cd $(ECO_ROOT)/rev2 && xargs -P $(THREADS) -I RUN sh -c \
	    'echo "== eco bench: RUN"; $(abspath $(ECO_BENCH))/obj/camas_tb +verilator+seed+1 RUN +period_ns=1.111 > $(abspath $(ECO_BENCH))/$$(echo RUN | cut -d= -f2).log 2>&1; true' \
	    < $(abspath $(ECO_BENCH))/runs.txt
	@passed=0; failed=0; \
	for run in $$(cut -d= -f2 $(ECO_BENCH)/runs.txt); do \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH)/$$run.log | tail -1)" = "BENCH PASS" ] \
	            && ! grep -q '^BENCH FAIL' $(ECO_BENCH)/$$run.log; then \
	        passed=$$((passed + 1)); echo "$$run: BENCH PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "$$run: $$(grep -E '^BENCH FAIL' $(ECO_BENCH)/$$run.log | tail -1 || echo 'no verdict')"; \
	    fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every run that the copy's design lists for the delivery partition, THREADS at a time
eco-partition-bench: eco-rtl
	@echo "== eco: $(ECO_PARTITION_REV) partition bench on $(ECO_PARTITION_RTL)"
	rm -rf $(ECO_PARTITION_BENCH)
	mkdir -p $(ECO_PARTITION_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(THREADS) --top-module camas_delivery_tb \
	    --Mdir $(abspath $(ECO_PARTITION_BENCH))/obj -o camas_delivery_tb tests/icg_model.sv \
	    $(wildcard $(ECO_ROOT)/$(ECO_PARTITION_REV)/sim/*.v) $(sort $(wildcard $(ECO_PARTITION_RTL)/delivery/*.v)) \
	    $(addprefix $(ECO_PARTITION_RTL)/common/,$(ECO_PARTITION_COMMON)) \
	    $(ECO_ROOT)/$(ECO_PARTITION_REV)/tb/camas_delivery_tb.sv \
	    > $(ECO_PARTITION_BENCH)/build.log 2>&1 || { tail -30 $(ECO_PARTITION_BENCH)/build.log; exit 1; }
	grep -o '"+test=[^"]*"' $(ECO_ROOT)/$(ECO_PARTITION_REV)/designs/camas_delivery.json | tr -d '"' \
	    > $(ECO_PARTITION_BENCH)/runs.txt
	xargs -P $(THREADS) -I RUN sh -c \
	    'log=$$(echo RUN | sed "s/+test=//; s/ +seed=/_seed/"); echo "== eco partition bench: RUN"; \
	     $(abspath $(ECO_PARTITION_BENCH))/obj/camas_delivery_tb +verilator+seed+1 RUN +period_ns=1.111 \
	     > $(abspath $(ECO_PARTITION_BENCH))/$$log.log 2>&1; true' < $(ECO_PARTITION_BENCH)/runs.txt
	@passed=0; failed=0; \
	for run in $$(sed "s/+test=//; s/ +seed=/_seed/" $(ECO_PARTITION_BENCH)/runs.txt); do \
	    log=$(ECO_PARTITION_BENCH)/$$run.log; \
	    cpu=$$(grep -o 'cpu [0-9.]* s' $$log | tail -1 || true); \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	        passed=$$((passed + 1)); echo "$$run: BENCH PASS ($$cpu)"; \
	    else \
	        failed=$$((failed + 1)); echo "$$run: $$(grep -m 1 '^ERROR' $$log || echo 'no verdict')"; \
	    fi; \
	done; \
	echo "partition bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
