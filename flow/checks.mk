# Floorplan and scan target checks

TARGETS_DIR := build/check_targets
TARGETS_THREADS := 2
export TARGETS_THREADS
TARGETS_LANE_DB ?= build/txeq_lane/gpl.odb
TARGETS_TOP_DB ?= build/txeq/placed.odb

# Check one level's database: level, database
check_targets = $(OPENROAD) -python -exit -threads $(TARGETS_THREADS) scripts/check_targets.py $(1) $(2) 2>&1 \
  | tee $(TARGETS_DIR)/$(1).log

$(TARGETS_DIR):
	@mkdir -p $@

# Print the routing-layer settings that a stage of each level sees
# The targets sit in each level's build folder only so that the level's stage settings apply.
# They print and never make a file there.
.PHONY: build/txeq_lane/routing-settings build/txeq/routing-settings
build/txeq_lane/routing-settings build/txeq/routing-settings:
	@env | grep -E '^[A-Z0-9_]*ROUTING_LAYER=' || true

## Placed databases

.PHONY: check-targets check-targets-lane check-targets-top check-targets-bad

check-targets-lane: $(TARGETS_LANE_DB) | $(TARGETS_DIR)
	$(call check_targets,txeq_lane,$<)

check-targets-top: $(TARGETS_TOP_DB) | $(TARGETS_DIR)
	$(call check_targets,txeq,$<)

check-targets: check-targets-lane

## Bad inputs, each of which must fail with its own message

# Move dac_o[0] to the west edge in a copy of the placed lane
$(TARGETS_DIR)/bad_lane/gpl.odb: $(TARGETS_LANE_DB) tests/cases/targets_move_pin.py
	$(OPENROAD) -python -exit -threads $(TARGETS_THREADS) tests/cases/targets_move_pin.py $< $@ 'dac_o[0]' west

# Build a small top with one defect in each database
$(TARGETS_DIR)/bad_top/none.odb: tests/cases/targets_top_case.py
	$(OPENROAD) -python -exit -threads $(TARGETS_THREADS) tests/cases/targets_top_case.py $(@D)

# Copy the flow settings with the top routed up to M8
$(TARGETS_DIR)/bad_flow/Makefile: Makefile $(wildcard flow/*.mk flow/*/config.mk flow/txeq_lane/outline.tcl flow/scripts/*)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r Makefile flow $(@D)/
	sed -i 's/^TOP_MAX_ROUTING_LAYER := M7$$/TOP_MAX_ROUTING_LAYER := M8/' $(@D)/flow/txeq/config.mk
	grep -q '^TOP_MAX_ROUTING_LAYER := M8$$' $(@D)/flow/txeq/config.mk

# Copy the flow settings with a Python stage of the top routing up to M8
$(TARGETS_DIR)/bad_flow_py/Makefile: Makefile $(wildcard flow/*.mk flow/*/config.mk flow/txeq_lane/outline.tcl flow/scripts/*)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r Makefile flow $(@D)/
	sed -i 's/set_routing_layers -signal {bottom}-{top}/set_routing_layers -signal {bottom}-M8/' $(@D)/flow/scripts/eco_route.py
	grep -q 'set_routing_layers -signal {bottom}-M8' $(@D)/flow/scripts/eco_route.py

check-targets-bad: $(TARGETS_DIR)/bad_lane/gpl.odb $(TARGETS_DIR)/bad_top/none.odb $(TARGETS_DIR)/bad_flow/Makefile \
  $(TARGETS_DIR)/bad_flow_py/Makefile
	OPENROAD=$(OPENROAD) $(PYTHON) tests/cases/targets_bad.py tests/cases/targets_bad.txt $(TARGETS_DIR)
