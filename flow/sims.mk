# Reset and scan simulations

SIMS_DIR := build/sims
SIM_TIMEOUT ?= 600

# Databases under test, the final one once it exists
SIM_LANE_ODB ?= $(firstword $(wildcard $(LANE_DIR)/final.odb) $(LANE_DIR)/placed.odb)
SIM_TOP_ODB ?= $(firstword $(wildcard $(TOP_DIR)/final.odb) $(TOP_DIR)/placed.odb)
SIM_TOP_REPORT ?= $(TOP_REPORTS)/scan_chains.txt

.PHONY: sim-reset sim-scan-lane sim-scan-top sims-bad sim-probes sim-probes-bad

$(SIMS_DIR):
	@mkdir -p $@

## Four-state reset, top RTL with the lanes as their synthesized netlist

sim-reset: | $(SIMS_DIR)
	$(PYTHON) scripts/sim_reset.py --lane $(LANE_DIR)/synth.v --out $(SIMS_DIR)/reset --timeout $(SIM_TIMEOUT) \
	  2>&1 | tee $(SIMS_DIR)/reset.log

## Scan shift through every chain

sim-scan-lane: | $(SIMS_DIR)
	$(PYTHON) scripts/sim_scan.py --odb $(SIM_LANE_ODB) --out $(SIMS_DIR)/scan_lane --timeout $(SIM_TIMEOUT) \
	  2>&1 | tee $(SIMS_DIR)/scan_lane.log

sim-scan-top: | $(SIMS_DIR)
	$(PYTHON) scripts/sim_scan.py --odb $(SIM_TOP_ODB) --lane-odb $(SIM_LANE_ODB) --top-report $(SIM_TOP_REPORT) \
	  --out $(SIMS_DIR)/scan_top \
	  --timeout $(SIM_TIMEOUT) 2>&1 | tee $(SIMS_DIR)/scan_top.log

## Bad inputs, each of which must fail on the check that it breaks

SIMS_BAD := $(SIMS_DIR)/bad

# Expect a failing run: log, pattern that the log must hold, command
expect_failure = if $(3) > $(1) 2>&1; then echo "sims-bad: $(1) passed a bad input"; exit 1; fi; \
  grep -E '$(2)' $(1) || { echo "sims-bad: $(1) failed, but not with '$(2)'"; tail -n 20 $(1); exit 1; }

sims-bad: | $(SIMS_DIR)
	rm -rf $(SIMS_BAD) && mkdir -p $(SIMS_BAD)/rtl
	@echo "== reset: RTL copy with the divide counter's reset removed"
	cp rtl/*.sv $(SIMS_BAD)/rtl/
	sed -f tests/cases/sim_reset_bad.sed rtl/txeq_clock_gen.sv > $(SIMS_BAD)/rtl/txeq_clock_gen.sv
	! cmp -s rtl/txeq_clock_gen.sv $(SIMS_BAD)/rtl/txeq_clock_gen.sv
	$(call expect_failure,$(SIMS_BAD)/reset.log,^FAIL +all: sync_phase_o,$(PYTHON) scripts/sim_reset.py \
	  --rtl $(SIMS_BAD)/rtl --lane $(LANE_DIR)/synth.v --out $(SIMS_BAD)/reset --timeout $(SIM_TIMEOUT))
	@echo "== scan: lane netlist copy with two scan inputs swapped"
	echo "read_db $(SIM_LANE_ODB); write_verilog $(SIMS_BAD)/lane.v" | $(OPENROAD) -no_init -exit -threads 1
	$(PYTHON) tests/cases/scan_swap.py $(SIMS_BAD)/lane.v $(SIMS_BAD)/lane_swapped.v
	$(call expect_failure,$(SIMS_BAD)/scan.log,^ +[0-9]+ .*FAIL .*pattern comes out,$(PYTHON) scripts/sim_scan.py \
	  --netlist $(SIMS_BAD)/lane_swapped.v --out $(SIMS_BAD)/scan --timeout $(SIM_TIMEOUT))
	@echo "sims-bad: both bad inputs failed as expected"

## Testbench with the lane probes, which reach into the lane instances

sim-probes: | $(SIMS_DIR)
	$(PYTHON) scripts/sim_probes.py --out $(SIMS_DIR)/probes --jobs $(THREADS) 2>&1 | tee $(SIMS_DIR)/probes.log

## Bad inputs of the lane probes, each an RTL copy with one fault planted

PROBES_BAD := $(SIMS_DIR)/probes_bad

sim-probes-bad: | $(SIMS_DIR)
	rm -rf $(PROBES_BAD) && mkdir -p $(PROBES_BAD)
	@echo "== lane YQ branch gate with its test enable inverted"
	mkdir -p $(PROBES_BAD)/gate_open && cp rtl/*.sv $(PROBES_BAD)/gate_open/
	sed -f tests/cases/probe_lane_gate_open.sed rtl/txeq_clock_gen.sv > $(PROBES_BAD)/gate_open/txeq_clock_gen.sv
	! cmp -s rtl/txeq_clock_gen.sv $(PROBES_BAD)/gate_open/txeq_clock_gen.sv
	$(call expect_failure,$(PROBES_BAD)/gate_open.log,BENCH FAIL lane 6 clock has an edge,$(PYTHON) scripts/sim_probes.py \
	  --rtl $(PROBES_BAD)/gate_open --out $(PROBES_BAD)/gate_open/run --tests idle --jobs $(THREADS))
	@echo "== lane branch enables stuck high"
	mkdir -p $(PROBES_BAD)/enable_stuck && cp rtl/*.sv $(PROBES_BAD)/enable_stuck/
	sed -f tests/cases/probe_lane_enable_stuck.sed rtl/txeq_clock_gen.sv > $(PROBES_BAD)/enable_stuck/txeq_clock_gen.sv
	! cmp -s rtl/txeq_clock_gen.sv $(PROBES_BAD)/enable_stuck/txeq_clock_gen.sv
	$(call expect_failure,$(PROBES_BAD)/enable_stuck.log,BENCH FAIL lane 0 clock has an edge,$(PYTHON) scripts/sim_probes.py \
	  --rtl $(PROBES_BAD)/enable_stuck --out $(PROBES_BAD)/enable_stuck/run --tests idle --jobs $(THREADS))
	@echo "== lane output register without its reset"
	mkdir -p $(PROBES_BAD)/output_reset && cp rtl/*.sv $(PROBES_BAD)/output_reset/
	sed -f tests/cases/probe_lane_output_reset.sed rtl/txeq_lane.sv > $(PROBES_BAD)/output_reset/txeq_lane.sv
	! cmp -s rtl/txeq_lane.sv $(PROBES_BAD)/output_reset/txeq_lane.sv
	$(call expect_failure,$(PROBES_BAD)/output_reset.log,BENCH FAIL lane [0-9] dac_o is [0-9a-f]+ in reset,$(PYTHON) \
	  scripts/sim_probes.py --rtl $(PROBES_BAD)/output_reset --out $(PROBES_BAD)/output_reset/run --tests reset_fast \
	  --jobs $(THREADS))
	@echo "sim-probes-bad: all three bad inputs failed as expected"
