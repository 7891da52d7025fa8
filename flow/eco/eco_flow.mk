# Delivery partition layout ECOs

# rev1 takes ECO 1 on the routed base, and rev2 takes ECO 2 on rev1. Each
# revision is laid out in its own folder from the routed database before it.
ECO_LEVEL := camas_delivery
ECO_BASE ?= $(BUILD_ROOT)/$(ECO_LEVEL)
ECO_LAYOUTS := $(BUILD_ROOT)/eco
ECO_STAGE_SCRIPTS := flow/eco/eco.tcl flow/eco/eco_patch.tcl flow/eco/eco_proof.tcl flow/scripts/load.tcl \
    flow/scripts/util.tcl flow/$(ECO_LEVEL)/settings.tcl
ECO_STRUCTURE_SCRIPTS := flow/eco/structure.tcl flow/eco/gates.v flow/eco/netlist.tcl
ECO_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

eco_layout = $(ECO_LAYOUTS)/$(ECO_LEVEL)_$(1)
ECO_RTL_base := rtl
ECO_RTL_rev1 := $(ECO_LAYOUTS)/rev1/rtl
ECO_RTL_rev2 := $(ECO_LAYOUTS)/rev2/rtl
ECO_START_rev1 := $(ECO_BASE)
ECO_START_rev2 := $(call eco_layout,rev1)
ECO_REFERENCE_rev1 := base
ECO_REFERENCE_rev2 := rev1
eco_rtl = $(sort $(wildcard $(ECO_RTL_$(1))/delivery/*.v $(ECO_RTL_$(1))/common/*.v))

.PHONY: eco-layout eco-layout-rev1 eco-layout-rev2 eco-signoff

eco-layout: eco-layout-rev2

# Each revision: its RTL copies, then synthesis with the Makefile's rule,
# the ECO stage, final, GDS and views in the revision's folder, and a scan
# shift of the final netlist. The ECO stage's database is taken as it is
# there, so that the sub-make does not rebuild it from a floorplan.
eco-layout-rev1: eco-rtl
eco-layout-rev2: eco-layout-rev1
eco-layout-rev1 eco-layout-rev2: eco-layout-%:
	@echo "== $(ECO_LEVEL) $*: synthesis"
	$(ECO_MAKE) synth LEVEL=$(ECO_LEVEL) BUILD=$(call eco_layout,$*) \
	    RTL_FILES="$$(ls $(ECO_RTL_$*)/delivery/*.v $(ECO_RTL_$*)/common/*.v | sort | tr '\n' ' ')"
	$(ECO_MAKE) $(call eco_layout,$*)/5_2_detail_route.odb
	$(ECO_MAKE) final views LEVEL=$(ECO_LEVEL) BUILD=$(call eco_layout,$*) TIMING_ECO=0 FREEZE_CLOCK_TREE=1 \
	    -o $(call eco_layout,$*)/5_2_detail_route.odb
	@echo "== $(ECO_LEVEL) $*: scan shift"
	python3 scripts/scan_shift.py --netlist $(call eco_layout,$*)/final.v \
	    --chains $(call eco_layout,$*)/scan_chains.txt --work $(call eco_layout,$*)/scan_shift \
	    > $(call eco_layout,$*)/logs/scan_shift.log 2>&1 || { tail -20 $(call eco_layout,$*)/logs/scan_shift.log; exit 1; }
	@tail -3 $(call eco_layout,$*)/logs/scan_shift.log
	@cat $(call eco_layout,$*)/eco_figures.txt

# Sign-off of both revisions, each whole and to its end. Each design
# description is copied with its RTL paths under the ECO folder.
eco-signoff: eco-layout
	status=0; \
	for revision in 1 2; do \
	    echo "== $(ECO_LEVEL) ECO $$revision: sign-off"; \
	    sed 's#"build/eco/#"$(ECO_LAYOUTS)/#' designs/$(ECO_LEVEL)_eco$$revision.json \
	        > $(ECO_LAYOUTS)/$(ECO_LEVEL)_eco$$revision.json; \
	    $(SIGNOFF) $(SIGNOFF_FLAGS) signoff/$(ECO_LEVEL)_eco$$revision.toml -D eco_root=$(ECO_LAYOUTS) -D base=$(ECO_BASE) \
	        -D description=$(ECO_LAYOUTS)/$(ECO_LEVEL)_eco$$revision.json \
	        --out $(BUILD_ROOT)/signoff/$(ECO_LEVEL)_eco$$revision || status=1; \
	done; \
	exit $$status

# The file rules below are left out of the sub-makes that build inside an
# ECO folder, where the Makefile's own rules name the same files
ifeq ($(filter $(ECO_LAYOUTS)/%,$(BUILD)),)

# Structural netlist and its listing: revision, RTL folder
define eco_structure_rule
$(call eco_layout,$(1))/structure.v: $(call eco_layout,$(1))/stamps/structure
	@echo "== $(ECO_LEVEL) $(1): structural netlist"
	@mkdir -p $(call eco_layout,$(1))/logs
	ECO_RTL="$(call eco_rtl,$(1))" ECO_TOP=$(ECO_LEVEL) ECO_STRUCTURE_OUT=$$@ \
	    yosys -q -c flow/eco/structure.tcl -l $(call eco_layout,$(1))/logs/structure.log \
	    > /dev/null 2>&1 || { tail -20 $(call eco_layout,$(1))/logs/structure.log; exit 1; }

$(call eco_layout,$(1))/stamps/structure: $(call eco_rtl,$(1)) FORCE
	@$$(STAMP) $$@ $(call eco_rtl,$(1)) $(ECO_STRUCTURE_SCRIPTS)

$(call eco_layout,$(1))/structure.txt: $(call eco_layout,$(1))/structure.v
	LEVEL=$(ECO_LEVEL) ECO_NETLIST_IN=$$< ECO_NETLIST_OUT=$$@ $$(OPENROAD) flow/eco/netlist.tcl \
	    > $(call eco_layout,$(1))/logs/structure_listing.log 2>&1 \
	    || { tail -20 $(call eco_layout,$(1))/logs/structure_listing.log; exit 1; }
endef

# ECO stage: revision
define eco_stage_rule
$(call eco_layout,$(1))/synth.txt: $(call eco_layout,$(1))/synth.v
	LEVEL=$(ECO_LEVEL) ECO_NETLIST_IN=$$< ECO_NETLIST_OUT=$$@ $$(OPENROAD) flow/eco/netlist.tcl \
	    > $(call eco_layout,$(1))/logs/synth_listing.log 2>&1 \
	    || { tail -20 $(call eco_layout,$(1))/logs/synth_listing.log; exit 1; }

$(call eco_layout,$(1))/5_2_detail_route.odb: $(call eco_layout,$(1))/stamps/eco
	@echo "== $(ECO_LEVEL) $(1): ECO stage on $(ECO_START_$(1))/final.odb"
	@mkdir -p $(call eco_layout,$(1))/logs
	LEVEL=$(ECO_LEVEL) BUILD=$(call eco_layout,$(1)) SDC=$$(SDC_$(ECO_LEVEL)) ECO_NAME=$(1) ECO_STOP_AFTER= \
	    STAGE_IN=$(ECO_START_$(1))/final.odb STAGE_OUT=$$@ \
	    ECO_NETLIST=$(call eco_layout,$(1))/structure.txt \
	    ECO_REFERENCE=$(call eco_layout,$(ECO_REFERENCE_$(1)))/structure.txt \
	    ECO_SYNTH=$(call eco_layout,$(1))/synth.v ECO_SYNTH_LISTING=$(call eco_layout,$(1))/synth.txt ECO_CHAINS_IN=$(ECO_START_$(1))/scan_chains.txt \
	    ECO_POINTS=flow/eco/$(1).points $$(OPENROAD) flow/eco/eco.tcl > $(call eco_layout,$(1))/logs/5_2_eco.log 2>&1 \
	    || { tail -40 $(call eco_layout,$(1))/logs/5_2_eco.log; exit 1; }

$(call eco_layout,$(1))/stamps/eco: $(ECO_START_$(1))/final.odb $(ECO_START_$(1))/scan_chains.txt \
        $(call eco_layout,$(1))/structure.txt $(call eco_layout,$(ECO_REFERENCE_$(1)))/structure.txt \
        $(call eco_layout,$(1))/synth.v $(call eco_layout,$(1))/synth.txt flow/eco/$(1).points FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(ECO_STAGE_SCRIPTS)
endef

$(foreach revision,base rev1 rev2,$(eval $(call eco_structure_rule,$(revision))))
$(foreach revision,rev1 rev2,$(eval $(call eco_stage_rule,$(revision))))

endif

# The top level on rev2, with its own layout frozen
include flow/eco/eco_top.mk
