# Flat timing across the levels

FLAT_DIR := build/flat
FLAT_TOP ?= build/signoff/txeq
FLAT_LANE ?= build/signoff/txeq_lane
FLAT_THREADS ?= 4
FLAT_TOP_SDC ?= txeq
FLAT_BAD_LEVELS ?= lane flat

.PHONY: flat-timing flat-timing-lane flat-timing-bad

$(FLAT_DIR):
	@mkdir -p $@

## Top with its eight lanes, linked flat from both levels' sign-off outputs

flat-timing: | $(FLAT_DIR)
	$(PYTHON) scripts/flat_timing.py --level flat --top $(FLAT_TOP) --lane $(FLAT_LANE) --top-sdc $(FLAT_TOP_SDC) \
	  --out $(FLAT_DIR)/txeq \
	  --threads $(FLAT_THREADS) 2>&1 | tee $(FLAT_DIR)/txeq.log

## Lane alone

flat-timing-lane: | $(FLAT_DIR)
	$(PYTHON) scripts/flat_timing.py --level lane --lane $(FLAT_LANE) --out $(FLAT_DIR)/txeq_lane \
	  --threads $(FLAT_THREADS) 2>&1 | tee $(FLAT_DIR)/txeq_lane.log

## Bad inputs, each of which must fail with its own message

FLAT_BAD := $(FLAT_DIR)/bad

# Link a level's sign-off output into a bad case's folder: source folder, case folder, corner
flat_link = mkdir -p $(2)/layout $(2)/parasitics && ln -sf $(abspath $(1))/layout/final.v $(2)/layout/ && \
  ln -sf $(abspath $(1))/parasitics/$(3).spef $(2)/parasitics/

flat-timing-bad: | $(FLAT_DIR)
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@echo "== period_cut: clock period cut to 500 ps"
	mkdir -p $(FLAT_BAD)/period_cut
	cp constraints/txeq_lane.func.sdc $(FLAT_BAD)/period_cut/
	sed -f tests/cases/flat_period_cut.sed constraints/txeq_lane.sdc > $(FLAT_BAD)/period_cut/txeq_lane.sdc
	! cmp -s constraints/txeq_lane.sdc $(FLAT_BAD)/period_cut/txeq_lane.sdc
	@echo "== slow_leaf: one lane clock leaf slowed"
	mkdir -p $(FLAT_BAD)/slow_leaf
	cp tests/cases/flat_slow_leaf.sdc $(FLAT_BAD)/slow_leaf/txeq_lane.func.sdc
	@echo "== slow_tree: every lane clock buffer slowed"
	mkdir -p $(FLAT_BAD)/slow_tree
	cp tests/cases/flat_slow_tree.sdc $(FLAT_BAD)/slow_tree/txeq_lane.func.sdc
	@echo "== stopped_clock: lane clock held low"
	mkdir -p $(FLAT_BAD)/stopped_clock
	cp tests/cases/flat_stopped_clock.sdc $(FLAT_BAD)/stopped_clock/txeq_lane.func.sdc
	@echo "== no_spef: lane output without its FF parasitics"
	$(call flat_link,$(FLAT_LANE),$(FLAT_BAD)/no_spef,SS)
	@echo "== dropped_nets: lane parasitics with one net in 40 left out"
	mkdir -p $(FLAT_BAD)/dropped_nets/layout $(FLAT_BAD)/dropped_nets/parasitics
	ln -sf $(abspath $(FLAT_LANE))/layout/final.v $(FLAT_BAD)/dropped_nets/layout/
	$(PYTHON) tests/cases/flat_drop_nets.py $(FLAT_LANE)/parasitics/SS.spef $(FLAT_BAD)/dropped_nets/parasitics/SS.spef 40
	@echo "== unlinked: lane netlist with a cell that no library holds"
	$(call flat_link,$(FLAT_LANE),$(FLAT_BAD)/unlinked,SS)
	rm $(FLAT_BAD)/unlinked/layout/final.v
	sed -f tests/cases/flat_unlinked.sed $(FLAT_LANE)/layout/final.v > $(FLAT_BAD)/unlinked/layout/final.v
	! cmp -s $(FLAT_LANE)/layout/final.v $(FLAT_BAD)/unlinked/layout/final.v
	@echo "== slow_half: top clk_half gates slowed"
	mkdir -p $(FLAT_BAD)/slow_half
	cp tests/cases/flat_slow_half.sdc $(FLAT_BAD)/slow_half/txeq.func.sdc
	@echo "== lane_renamed: lane netlist whose module the top cannot find"
	$(call flat_link,$(FLAT_LANE),$(FLAT_BAD)/lane_renamed,SS)
	rm $(FLAT_BAD)/lane_renamed/layout/final.v
	sed -f tests/cases/flat_lane_renamed.sed $(FLAT_LANE)/layout/final.v > $(FLAT_BAD)/lane_renamed/layout/final.v
	! cmp -s $(FLAT_LANE)/layout/final.v $(FLAT_BAD)/lane_renamed/layout/final.v
	$(PYTHON) tests/cases/flat_bad.py tests/cases/flat_bad.txt $(FLAT_BAD) --lane $(FLAT_LANE) --top $(FLAT_TOP) \
	  --levels $(FLAT_BAD_LEVELS) --threads $(FLAT_THREADS) --python $(PYTHON) 2>&1 | tee $(FLAT_BAD)/flat_bad.log
