# Top level on delivery rev2

# The top's layout stays frozen. Its GDS is streamed again from the frozen
# final DEF, with the rev2 delivery partition in place of the base.
ECO_TOP_BASE ?= $(BUILD_ROOT)/camas_evs
ECO_TOP := $(ECO_LAYOUTS)/camas_evs_rev2
ECO_TOP_DELIVERY := $(call eco_layout,rev2)
ECO_TOP_SLICE := $(BUILD_ROOT)/camas_slice
ECO_TOP_LEFS = $(KIT_LEFS) $(abspath $(ECO_TOP_SLICE)/camas_slice.lef $(ECO_TOP_DELIVERY)/camas_delivery.lef)
ECO_TOP_INPUTS := $(ECO_TOP_BASE)/final.def $(ECO_TOP_SLICE)/final.gds $(ECO_TOP_SLICE)/camas_slice.lef \
    $(ECO_TOP_DELIVERY)/final.gds $(ECO_TOP_DELIVERY)/camas_delivery.lef

.PHONY: eco-top-gds eco-top-signoff

eco-top-gds: $(ECO_TOP)/final.gds

# The stream script reads each partition from BUILD_ROOT/PARTITION/final.gds,
# so it gets a root of its own, whose links lead to the slice and to rev2.
# The technology file names its LEFs relative to the frozen DEF's folder,
# where the DEF is read.
$(ECO_TOP)/final.gds: $(ECO_TOP)/stamps/gds
	@echo "== camas_evs rev2: GDS from $(ECO_TOP_BASE)/final.def"
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/partitions
	ln -sfn $(abspath $(ECO_TOP_SLICE)) $(ECO_TOP)/partitions/camas_slice
	ln -sfn $(abspath $(ECO_TOP_DELIVERY)) $(ECO_TOP)/partitions/camas_delivery
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(ECO_TOP)/klayout.lyt --reference-dir $(ECO_TOP_BASE) --lef-files $(ECO_TOP_LEFS)
	BUILD_ROOT=$(ECO_TOP)/partitions GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=camas_evs \
	    -rd in_def=$(ECO_TOP_BASE)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(ECO_TOP)/klayout.lyt -rd out_file=$@ -r flow/camas_evs/stream.py \
	    > $(ECO_TOP)/logs/6_2_gds.log 2>&1 || { tail -40 $(ECO_TOP)/logs/6_2_gds.log; exit 1; }
	@grep -E "ERROR|WARN|INFO\] camas_" $(ECO_TOP)/logs/6_2_gds.log || true

# The inputs are named in the stamp alone, because the Makefile's rules for
# them would otherwise rebuild the frozen top and the partitions
$(ECO_TOP)/stamps/gds: FORCE
	@$(STAMP) $@ $(ECO_TOP_INPUTS) flow/camas_evs/stream.py

# Sign-off of the top on rev2, after eco-signoff has judged the partition.
# The design description is copied with its paths under the ECO folder.
eco-top-signoff: $(ECO_TOP)/final.gds
	@echo "== camas_evs rev2: sign-off"
	sed 's#"build/eco/#"$(ECO_LAYOUTS)/#' designs/camas_evs_eco2.json > $(ECO_LAYOUTS)/camas_evs_eco2.json
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/camas_evs_eco2.toml -D build_root=$(BUILD_ROOT) -D eco_root=$(ECO_LAYOUTS) \
	    -D description=$(ECO_LAYOUTS)/camas_evs_eco2.json --out $(BUILD_ROOT)/signoff/camas_evs_eco2
