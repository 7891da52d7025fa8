# Hand-off to chip integration

# Each revision lands in HANDOFF_DIR/REVISION/LEVEL, with logs in
# HANDOFF_DIR/work. rev2 carries the delivery partition of the ECO layout,
# while its slice and the top's own layout are the base's.
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVEL := flow/scripts/handoff_level.sh

HANDOFF_FROM_base_camas_slice := $(BUILD_ROOT)/camas_slice
HANDOFF_FROM_base_camas_delivery := $(BUILD_ROOT)/camas_delivery
HANDOFF_FROM_base_camas_evs := $(BUILD_ROOT)/camas_evs
HANDOFF_FROM_rev2_camas_delivery := $(BUILD_ROOT)/eco/camas_delivery_rev2
HANDOFF_FROM_rev2_camas_evs := $(BUILD_ROOT)/camas_evs

.PHONY: handoff handoff-base handoff-rev2
handoff: handoff-base handoff-rev2
	@echo "== handoff: base and rev2 in $(HANDOFF_DIR)"

handoff-base handoff-rev2: handoff-%: $(foreach level,$(LEVELS),handoff-%-$(level))

# One level of one revision. The inputs are only read, never made here, so
# that a hand-off can't start a build of a level. The top follows its
# revision's partitions, whose Liberty its constraints are checked with.
# revision, level
define handoff_rule
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(if $(filter camas_evs,$(2)),handoff-$(1)-camas_slice handoff-$(1)-camas_delivery)
	@THREADS=$(THREADS) HANDOFF_STREAM=$(if $(filter rev2-camas_evs,$(1)-$(2)),1,0) \
	    KIT_LEFS="$$(KIT_LEFS)" KIT_GDS="$$(KIT_GDS)" \
	    $(HANDOFF_LEVEL) $(1) $(2) $(HANDOFF_FROM_$(1)_$(2)) $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
endef

$(eval $(call handoff_rule,base,camas_slice))
$(eval $(call handoff_rule,base,camas_delivery))
$(eval $(call handoff_rule,base,camas_evs))
$(eval $(call handoff_rule,rev2,camas_delivery))
$(eval $(call handoff_rule,rev2,camas_evs))

# rev2's slice is the base's, files and checks alike
.PHONY: handoff-rev2-camas_slice
handoff-rev2-camas_slice: handoff-base-camas_slice
	rm -rf $(HANDOFF_DIR)/rev2/camas_slice
	mkdir -p $(HANDOFF_DIR)/rev2
	cp -r $(HANDOFF_DIR)/base/camas_slice $(HANDOFF_DIR)/rev2/camas_slice
	@echo "== handoff rev2 camas_slice: copied from base"
