# Camas-EVS build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

LEVEL ?= camas_slice
PARTITIONS := camas_slice camas_delivery
LEVELS := $(PARTITIONS) camas_evs
THREADS ?= 4
BUILD_ROOT ?= build

# The project's own checks of targets that signoff does not measure
include scripts/checks.mk

# The delivery partition's changed revision, as patches on copies of the tree
include eco/eco.mk
include flow/eco/eco_flow.mk
include flow/handoff.mk
BUILD := $(BUILD_ROOT)/$(LEVEL)
SDC_camas_slice ?= flow/sdc/camas_slice_func.sdc
SDC_camas_delivery ?= flow/sdc/camas_delivery_func.sdc
SDC_camas_evs ?= flow/sdc/camas_evs_func.sdc
SDC := $(SDC_$(LEVEL))
export LEVEL BUILD BUILD_ROOT SDC

OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAMP := flow/stamp
empty :=
space := $(empty) $(empty)

# RTL of each level
RTL_camas_slice := $(sort $(wildcard rtl/slice/*.v rtl/common/*.v))
RTL_camas_delivery := $(sort $(wildcard rtl/delivery/*.v rtl/common/*.v))
RTL_camas_evs := $(sort $(wildcard rtl/top/*.v rtl/slice/*.v rtl/delivery/*.v rtl/common/*.v))
RTL_FILES ?= $(RTL_$(LEVEL))

.PHONY: FORCE
FORCE:

# Synthesis

# The platform's list without ICG*, because the RTL instantiates its clock
# gates, plus DFFHQx4, which has no scan twin, and every RVT flop and latch
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* *DFF*_ASAP7_75t_R *DHL*_ASAP7_75t_R *DLL*_ASAP7_75t_R
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(LEVEL)/base

.PHONY: synth
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	@echo "== $(LEVEL): synthesis"
	@rm -rf $(BUILD)/orfs
	@mkdir -p $(BUILD)/logs
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/$(LEVEL)/config.mk WORK_HOME=$(BUILD)/orfs \
	    NUM_CORES=$(THREADS) SDC_FILE=$(SDC) VERILOG_FILES="$(RTL_FILES)" \
	    DONT_USE_CELLS="$(DONT_USE)" $(ORFS_RESULTS)/1_2_yosys.v \
	    > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@grep -E "Chip area|cells$$" $(BUILD)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt | tail -2

$(BUILD)/stamps/synth: $(RTL_FILES) $(SDC) FORCE
	@$(STAMP) $@ --text "$(DONT_USE)" $(RTL_FILES) flow/$(LEVEL)/config.mk flow/synth.mk

# Physical stages, each an OpenROAD session from the previous database. A
# level's own script of a stage's name replaces the shared one.
COMMON_TCL := flow/scripts/load.tcl flow/scripts/util.tcl flow/$(LEVEL)/settings.tcl
stage_name = $(subst $(space),_,$(wordlist 3,9,$(subst _, ,$(1))))
stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(call stage_name,$(1)).tcl) flow/scripts/$(call stage_name,$(1)).tcl)

# stage, previous stage, further inputs
define stage_rule
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@echo "== $(LEVEL): $(1)"
	@mkdir -p $(BUILD)/logs
	$(if $(2),STAGE_IN=$(BUILD)/$(2).odb) STAGE_OUT=$$@ $(OPENROAD) $(call stage_script,$(1)) \
	    > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }

$(BUILD)/stamps/$(1): $(if $(2),$(BUILD)/$(2).odb) $(3) FORCE
	@$(STAMP) $$@ $(if $(2),$(BUILD)/$(2).odb) $(3) $(call stage_script,$(1)) $(COMMON_TCL) $(STAMP_VIEWS)
endef

# Every stage of the top reads the partitions' views, so each stage's stamp
# counts them: a partition laid out again with the same pins gives the same
# floorplan, and the top's later stages then kept the old partition's timing.
# They are hashed by the stamp, not made prerequisites, which would build
# the views of both partitions.
STAMP_VIEWS := $(if $(filter camas_evs,$(LEVEL)),$(foreach partition,$(PARTITIONS),$(addprefix $(BUILD_ROOT)/$(partition)/$(partition),.lef _slow.lib _typical.lib _fast.lib)))

# The top reads the partitions' abstracts
FIRST_INPUTS := $(BUILD)/synth.v
ifeq ($(LEVEL),camas_evs)
ABSTRACT_VIEWS := $(foreach partition,$(PARTITIONS),$(addprefix $(BUILD_ROOT)/$(partition)/$(partition),.lef _slow.lib _fast.lib))
FIRST_INPUTS += $(ABSTRACT_VIEWS)
$(ABSTRACT_VIEWS): abstracts
endif

# The scan stages pass the database through until the scan procedures exist
SCAN_SWAP := $(wildcard flow/scripts/scan_swap.tcl)
SCAN_STITCH := $(wildcard flow/scripts/scan_stitch.tcl)

$(eval $(call stage_rule,2_1_floorplan,,$(FIRST_INPUTS)))
$(eval $(call stage_rule,2_2_macros,2_1_floorplan,))
$(eval $(call stage_rule,2_3_pins,2_2_macros,))
$(eval $(call stage_rule,2_4_tapcell,2_3_pins,))
$(eval $(call stage_rule,2_5_pdn,2_4_tapcell,))
$(eval $(call stage_rule,2_6_scan_flops,2_5_pdn,$(SCAN_SWAP)))
$(eval $(call stage_rule,3_1_global_place,2_6_scan_flops,$(SDC)))
$(eval $(call stage_rule,3_2_resize,3_1_global_place,$(SDC)))
$(eval $(call stage_rule,3_3_detail_place,3_2_resize,))
$(eval $(call stage_rule,3_4_scan_chains,3_3_detail_place,$(SCAN_STITCH)))
$(eval $(call stage_rule,4_1_clock_tree,3_4_scan_chains,$(SDC)))
$(eval $(call stage_rule,5_1_global_route,4_1_clock_tree,$(SDC)))
$(eval $(call stage_rule,5_2_detail_route,5_1_global_route,))
$(eval $(call stage_rule,5_3_timing_eco,5_2_detail_route,$(SDC) flow/scripts/extract.tcl flow/eco/eco_patch.tcl))

# The timing ECO stage splits input capture registers that miss setup off
# their clock leaf on the routed layout (flow/scripts/timing_eco.tcl,
# runs/timing_eco.rst). The delivery partition runs it, whose completion
# token registers share a leaf with registers that can't take a later
# clock; the other levels go from detailed routing to fill. An ECO layout
# starts from its base's final database and never runs this stage.
TIMING_ECO_camas_delivery := 1
TIMING_ECO ?= $(if $(TIMING_ECO_$(LEVEL)),$(TIMING_ECO_$(LEVEL)),0)
ROUTED_STAGE := $(if $(filter 0,$(TIMING_ECO)),5_2_detail_route,5_3_timing_eco)
$(eval $(call stage_rule,5_4_fill,$(ROUTED_STAGE),))

.PHONY: floorplan place cts groute route final
floorplan: $(BUILD)/2_5_pdn.odb
place: $(BUILD)/place_figures.txt
cts: $(BUILD)/4_1_clock_tree.odb
groute: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_detail_route.odb
final: $(BUILD)/final.gds

# Final database, DEF, netlist and SPEF a corner. Extraction and the timing
# report load all three corners.
CORNERS := slow typical fast
FINAL_FILES := $(addprefix $(BUILD)/final,.odb .def .v $(foreach corner,$(CORNERS),_$(corner).spef))

# An ECO layout sets FREEZE_CLOCK_TREE=1: its sign-off holds the base's
# clock tree, so the final stage changes no clock cell.
FREEZE_CLOCK_TREE ?= 0

$(FINAL_FILES) &: $(BUILD)/stamps/final
	@echo "== $(LEVEL): final"
	CORNERS="$(CORNERS)" FREEZE_CLOCK_TREE=$(FREEZE_CLOCK_TREE) STAGE_IN=$(BUILD)/5_4_fill.odb $(OPENROAD) flow/scripts/final.tcl \
	    > $(BUILD)/logs/6_1_final.log 2>&1 || { tail -40 $(BUILD)/logs/6_1_final.log; exit 1; }

$(BUILD)/stamps/final: $(BUILD)/5_4_fill.odb $(SDC) FORCE
	@$(STAMP) $@ --text "freeze $(FREEZE_CLOCK_TREE)" $(BUILD)/5_4_fill.odb $(SDC) flow/scripts/final.tcl flow/scripts/extract.tcl $(COMMON_TCL) $(STAMP_VIEWS)

# GDS streamed by KLayout from the final DEF with the platform's layer map.
# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with a warning only. The register files have no
# layout, so they stay empty cells.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeregfile_64x64.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
    $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# The top's stream script fills each partition's cell from the partition's
# own GDS and reads the partitions' LEFs with the kit's.
ifeq ($(LEVEL),camas_evs)
GDS_LEFS := $(KIT_LEFS) $(foreach partition,$(PARTITIONS),$(abspath $(BUILD_ROOT)/$(partition)/$(partition).lef))
GDS_SCRIPT := flow/camas_evs/stream.py
GDS_PARTS := $(foreach partition,$(PARTITIONS),$(BUILD_ROOT)/$(partition)/final.gds)
else
GDS_LEFS := $(KIT_LEFS)
GDS_SCRIPT := $(FLOW_HOME)/util/def2stream.py
GDS_PARTS :=
endif

$(BUILD)/final.gds: $(BUILD)/final.def $(GDS_PARTS)
	@echo "== $(LEVEL): GDS"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --lef-files $(GDS_LEFS)
	BUILD_ROOT=$(BUILD_ROOT) GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd out_file=$@ -r $(GDS_SCRIPT) \
	    > $(BUILD)/logs/6_2_gds.log 2>&1 || { tail -40 $(BUILD)/logs/6_2_gds.log; exit 1; }
	@grep -E "ERROR|WARN" $(BUILD)/logs/6_2_gds.log || true

# Early timing of the placed database
$(BUILD)/place_figures.txt: $(BUILD)/stamps/report_place
	@echo "== $(LEVEL): placed timing"
	STAGE_IN=$(BUILD)/3_3_detail_place.odb $(OPENROAD) flow/scripts/report_place.tcl \
	    > $(BUILD)/logs/3_4_report.log 2>&1 || { tail -40 $(BUILD)/logs/3_4_report.log; exit 1; }
	@cat $@

$(BUILD)/stamps/report_place: $(BUILD)/3_3_detail_place.odb $(SDC) FORCE
	@$(STAMP) $@ $(BUILD)/3_3_detail_place.odb $(SDC) flow/scripts/report_place.tcl $(COMMON_TCL)

# Partition views, one corner a session: the LEF abstract and a Liberty
# model a corner. They come from the final database, or with
# VIEWS_FROM=3_3_detail_place from the placed one, as in CI.
VIEWS_FROM ?= final
VIEW_DB := $(BUILD)/$(VIEWS_FROM).odb
VIEW_INPUTS := $(VIEW_DB) $(if $(filter final,$(VIEWS_FROM)),$(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef))

.PHONY: abstract abstracts views
abstract views: $(BUILD)/$(LEVEL).lef

$(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib $(BUILD)/$(LEVEL)_typical.lib $(BUILD)/$(LEVEL)_fast.lib &: $(BUILD)/stamps/abstract
	@echo "== $(LEVEL): views from $(VIEW_DB)"
	for corner in $(CORNERS); do \
	    CORNERS=$$corner STAGE_IN=$(VIEW_DB) $(OPENROAD) flow/scripts/abstract.tcl \
	        > $(BUILD)/logs/abstract_$$corner.log 2>&1 || { tail -40 $(BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

$(BUILD)/stamps/abstract: $(VIEW_INPUTS) $(SDC) FORCE
	@$(STAMP) $@ $(VIEW_INPUTS) $(SDC) flow/scripts/abstract.tcl $(COMMON_TCL)

abstracts:
	$(foreach partition,$(PARTITIONS),$(MAKE) --no-print-directory abstract LEVEL=$(partition) &&) true

# Top level on the partitions' abstracts
.PHONY: top
top:
	$(MAKE) --no-print-directory place LEVEL=camas_evs

# Floorplan checks of the placed levels
CHECK_LEVELS ?= $(LEVELS)

.PHONY: check-floorplan
check-floorplan:
	status=0; \
	for level in $(CHECK_LEVELS); do \
	    LEVEL=$$level openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

# What CI runs. Each part runs to its end, and the target fails if any did.
# The top's early check needs both partitions' abstracts, so it follows
# their placement.
SIGNOFF := signoff run -j $(THREADS)

.PHONY: ci ci-bench ci-mutants ci-coverage ci-four-state ci-scan-ports ci-faults ci-slice ci-delivery ci-top
ci: ci-bench ci-mutants ci-coverage ci-four-state ci-scan-ports ci-faults ci-slice ci-delivery ci-top
	@echo "== every CI step passed"

# Line and branch coverage of the RTL by every bench run
ci-coverage:
	$(SIGNOFF) signoff/camas_evs.toml --only coverage --out build/signoff/camas_evs.coverage

# No unknown control output after reset in four-state simulation
ci-four-state:
	$(MAKE) --no-print-directory four-state

# Every scan_out port of the RTL reads 0, which no signoff bench can judge:
# gate-level simulation runs the same benches on the final netlist, where
# scan_out follows the chains
ci-scan-ports:
	$(MAKE) --no-print-directory scan-ports

# Each fault of the top's configuration, planted in a copy of the project,
# fails the test that it names
ci-faults:
	$(SIGNOFF) signoff/camas_evs.toml --only faults --out build/signoff/camas_evs.faults

# Mutants of every module, drawn over the whole design and caught by the top bench
ci-mutants:
	$(SIGNOFF) signoff/camas_evs.toml --only mutants --out build/signoff/camas_evs.mutants

ci-bench:
	status=0; \
	for level in $(LEVELS); do \
	    echo "== $$level: lock, design and bench"; \
	    $(SIGNOFF) signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || status=1; \
	done; \
	exit $$status

# The early check reads the stitched database, where the scan ports reach
# their chains and the SDC's scan exceptions match their paths
ci-slice ci-delivery: ci-%:
	$(MAKE) --no-print-directory place LEVEL=camas_$*
	$(MAKE) --no-print-directory $(BUILD_ROOT)/camas_$*/3_4_scan_chains.odb LEVEL=camas_$*
	$(SIGNOFF) signoff/camas_$*.toml --early $(BUILD_ROOT)/camas_$*/3_4_scan_chains.odb --out build/signoff/camas_$*.early
	$(MAKE) --no-print-directory check-floorplan CHECK_LEVELS=camas_$*

ci-top: ci-slice ci-delivery
	$(MAKE) --no-print-directory abstracts VIEWS_FROM=3_3_detail_place
	$(MAKE) --no-print-directory synth LEVEL=camas_evs
	$(SIGNOFF) signoff/camas_evs.toml --early $(BUILD_ROOT)/camas_evs/synth.v --out build/signoff/camas_evs.early

# Sign-off of every level. The two partitions are rebuilt side by side to
# their GDS and views and each is judged by a whole run. The delivery
# partition's two ECO revisions follow on its routed base while the slice
# still routes, and the top starts on the partitions' views as soon as both
# have them, beside the ECO revisions rather than after them: in run 51 the
# top waited for both revisions' layouts, and the call did not reach it in a
# session. Then the top on the changed revision's delivery partition, and
# last the own checks that read the runs (flat timing, clock report, IR and
# the targets). A failed build stops the parts that need its layout; a
# failed sign-off run is written down in SIGNOFF_FAILED and the parts after
# it still run, so that every part runs to its end; the target fails if any
# part did. The thread counts are pinned so that a run repeats: the slice,
# the longest, takes 10 of the 15 cores and the delivery partition 5, then
# the top 10 beside the ECO revisions' 5. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
THREADS_camas_slice ?= 10
THREADS_camas_delivery ?= 5
TOP_THREADS ?= 10
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED := $(BUILD_ROOT)/signoff_failed

.PHONY: signoff signoff-partitions signoff-camas_evs signoff-eco $(addprefix signoff-,$(PARTITIONS))
signoff:
	rm -rf $(SIGNOFF_FAILED)
	mkdir -p $(SIGNOFF_FAILED)
	status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-camas_evs signoff-eco || status=1; \
	$(MAKE) --no-print-directory eco-top-signoff THREADS=$(TOP_THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	failed="$$(ls $(SIGNOFF_FAILED))"; \
	if [ -n "$$failed" ]; then echo "== signoff run failed at:" $$failed; status=1; fi; \
	exit $$status

signoff-partitions: $(addprefix signoff-,$(PARTITIONS))

$(addprefix signoff-,$(PARTITIONS)): signoff-%:
	@echo "== $*: build and sign-off"
	@mkdir -p $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory final views LEVEL=$* THREADS=$(THREADS_$*)
	signoff run -j $(THREADS_$*) $(SIGNOFF_FLAGS) signoff/$*.toml || touch $(SIGNOFF_FAILED)/$*

signoff-eco: signoff-camas_delivery
	@echo "== camas_delivery: ECO layouts and sign-off"
	$(MAKE) --no-print-directory eco-signoff THREADS=$(THREADS_camas_delivery) || touch $(SIGNOFF_FAILED)/eco

signoff-camas_evs: signoff-partitions
	@echo "== camas_evs: build and sign-off"
	$(MAKE) --no-print-directory final LEVEL=camas_evs THREADS=$(TOP_THREADS)
	signoff run -j $(TOP_THREADS) $(SIGNOFF_FLAGS) signoff/camas_evs.toml || touch $(SIGNOFF_FAILED)/camas_evs

# Rumur models of the protocol and the slice pick pipeline
.PHONY: model
model:
	model/murphi/check.sh $(BUILD_ROOT)/model

# Global-route demand map of a level, from its global route database
ROUTE_TOP_LEVEL_camas_slice := 6
ROUTE_TOP_LEVEL_camas_delivery := 6
ROUTE_TOP_LEVEL_camas_evs := 7

.PHONY: route-map
route-map:
	ROUTE_DB=$(BUILD)/5_1_global_route.odb ROUTE_MAP=$(BUILD)/route_map.txt ROUTE_ADJUSTMENT=0.25 \
	    ROUTE_TOP_LEVEL=$(ROUTE_TOP_LEVEL_$(LEVEL)) openroad -exit -no_init -threads 1 scripts/route_map.tcl
	python3 scripts/route_map.py $(BUILD)/route_map.txt runs/$(LEVEL)_route_map.png 3

# Layout pictures of the placed levels for the README and the run records
PICTURE_SIZE_camas_slice := 900 760
PICTURE_SIZE_camas_delivery := 700 860
PICTURE_SIZE_camas_evs := 1400 280
PICTURE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeregfile_64x64.lef

.PHONY: picture
picture:
	echo "read_db $(BUILD)/3_3_detail_place.odb; write_def $(BUILD)/place.def" > $(BUILD)/write_def.tcl
	openroad -exit -no_init $(BUILD)/write_def.tcl > $(BUILD)/logs/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/place.def runs/$(LEVEL)_place.png $(PICTURE_SIZE_$(LEVEL)) \
	    $(PICTURE_LEFS) $(if $(filter camas_evs,$(LEVEL)),$(foreach partition,$(PARTITIONS),$(BUILD_ROOT)/$(partition)/$(partition).lef \
	    $(partition)=$(BUILD_ROOT)/$(partition)/final.def))
