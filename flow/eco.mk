# Release 1.2 ECO on release 1.0's routed top

include $(FLOW_DIR)/txeq_eco/config.mk

ECO_DIR := build/txeq_eco
ECO_SRC := $(ECO_DIR)/src
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(TOP_RTL) rtl/txeq_lane.sv $(wildcard tb/*.sv tb/*.svh) $(wildcard models/*.sv)

$(ECO_DIR) $(ECO_LOGS) $(ECO_REPORTS):
	@mkdir -p $@

## Patched copy of the sources

$(ECO_DIR)/src.stamp: FORCE | $(ECO_DIR)
	@$(STAMP) $@ $(sort $(ECO_COPIED)) $(ECO_PATCHES)

# Copy the frozen sources and apply each patch of eco/ in name order
$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(sort $(ECO_COPIED)) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

## Malformed packet decode against the patched packet port

SBY ?= sby
DECODE_THREADS ?= 3
DECODE_PREFIX := $(ECO_DIR)/decode_check
decode_check = DECODE_SOURCES=$(abspath $(ECO_SRC)) $(SBY) -f -j $(DECODE_THREADS) --prefix $(DECODE_PREFIX) \
  eco/decode_check.sby $(1)

.PHONY: eco-decode-check eco-decode-check-bad

# Prove the decode and the count by induction, then reach a long tap write and a read of two counts
eco-decode-check: $(ECO_SRC)/patched | $(ECO_DIR)
	@echo "== txeq_eco: malformed packet decode check"
	$(call decode_check,prove cover)

# The decode that reads dropped words must fail on the decode assertion
eco-decode-check-bad: $(ECO_SRC)/patched | $(ECO_DIR)
	@echo "== txeq_eco: malformed packet decode check, bad decode"
	$(call decode_check,bad)
	grep 'failed assertion .*decode_check.decode_matches' $(DECODE_PREFIX)_bad/logfile.txt

## Quarter-rate reset registers at the packet port's handshake block

BLOCK_THREADS ?= 2
# The bad block has a prefix of its own, since runs that share one share its status database
BLOCK_PREFIX := $(ECO_DIR)/handshake_block_check
BLOCK_BAD_PREFIX := $(ECO_DIR)/handshake_block_check_bad
block_check = $(SBY) -f -j $(BLOCK_THREADS) --prefix $(2) eco/handshake_block_check.sby $(1)

.PHONY: eco-block-check eco-block-check-bad

# Prove that a change of either clk_fast reset register never matters on the next clk_qtr edge, then reach
# each register's late change and a handshake after a release
eco-block-check: | $(ECO_DIR)
	@echo "== txeq_eco: handshake block check"
	$(call block_check,prove cover,$(BLOCK_PREFIX))

# The block without the clk_qtr reset register must fail on the block assertion
eco-block-check-bad: | $(ECO_DIR)
	@echo "== txeq_eco: handshake block check, block without the clk_qtr reset register"
	$(call block_check,bad,$(BLOCK_BAD_PREFIX))
	grep 'failed assertion .*txeq_handshake_block_check.block_holds' $(BLOCK_BAD_PREFIX)_bad/logfile.txt

## Reference netlist, the patched RTL synthesized as release 1.0's top was

ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO_DIR)/synth.stamp: $(ECO_SRC)/patched FORCE | $(ECO_LOGS) $(ECO_REPORTS)
	@$(STAMP) $@ $(ECO_RTL) $(SCRIPTS_DIR)/synth.tcl $(TOP_SETTINGS)

$(ECO_DIR)/synth.v: export DESIGN := txeq
$(ECO_DIR)/synth.v: export STAGE_DIR := $(ECO_DIR)
$(ECO_DIR)/synth.v: export REPORT_DIR := $(ECO_REPORTS)
$(ECO_DIR)/synth.v: export RTL_FILES := $(ECO_RTL)
$(ECO_DIR)/synth.v: export CLOCK_PERIOD_PS := $(TOP_CLOCK_PERIOD_PS)
$(ECO_DIR)/synth.v: export SYNTH_LIB_FILES := $(call asap7_libs,SS,RVT)
$(ECO_DIR)/synth.v: export SYNTH_DFF_LIB_FILE := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
$(ECO_DIR)/synth.v: export SYNTH_MACRO_LIB_FILES := $(TOP_SRAM_LIBS)
$(ECO_DIR)/synth.v: export SYNTH_BLACKBOXES := $(TOP_BLACKBOXES)
$(ECO_DIR)/synth.v: export SYNTH_KEEP_MODULES := $(TOP_KEEP_MODULES)
$(ECO_DIR)/synth.v: export DONT_USE_CELLS := $(TOP_SYNTH_DONT_USE)
$(ECO_DIR)/synth.v: export ABC_SCRIPT :=
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	@echo "== txeq_eco: reference synthesis"
	$(YOSYS) -q -l $(ECO_LOGS)/1_synth.log -c $(SCRIPTS_DIR)/synth.tcl
	$(PYTHON) $(SCRIPTS_DIR)/synth_report.py $(ECO_REPORTS)/synth_stat.txt $(ECO_REPORTS)/synth.txt

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth.v

## ECO stages on release 1.0's routed top before fill
# make eco starts from release 1.0's build, and make signoff-eco builds release 1.0 first.

ECO_START := $(TOP_DIR)/eco.odb
ECO_START_SYNTH_LOG := $(TOP_LOGS)/1_synth.log
ECO_SETTINGS := $(FLOW_DIR)/txeq_eco/config.mk $(TOP_SETTINGS)

$(ECO_DIR)/%: export DESIGN := txeq
$(ECO_DIR)/%: export STAGE_DIR := $(ECO_DIR)
$(ECO_DIR)/%: export REPORT_DIR := $(ECO_REPORTS)
$(ECO_DIR)/%: export SDC_FILE := $(ECO_SDC)
$(ECO_DIR)/%: export SHIFT_SDC_FILE := $(ECO_SHIFT_SDC)
$(ECO_DIR)/%: export SS_LIB_FILES := $(foreach vt,$(TOP_REPAIR_VTS),$(call asap7_libs,SS,$(vt))) $(TOP_SRAM_LIBS) $(TOP_LANE_LIB_SS)
$(ECO_DIR)/%: export FF_LIB_FILES := $(foreach vt,$(TOP_REPAIR_VTS),$(call asap7_libs,FF,$(vt))) $(TOP_SRAM_LIBS) $(TOP_LANE_LIB_FF)
$(ECO_DIR)/%: export TT_LIB_FILES := $(foreach vt,$(TOP_REPAIR_VTS),$(call asap7_libs,TT,$(vt))) $(TOP_SRAM_LIBS) $(TOP_LANE_LIB_TT)
$(ECO_DIR)/%: export DONT_USE_CELLS := $(TOP_DONT_USE)
$(ECO_DIR)/%: export SLVT_MAX_PCT := $(TOP_SLVT_MAX_PCT)
$(ECO_DIR)/%: export MIN_ROUTING_LAYER := $(TOP_MIN_ROUTING_LAYER)
$(ECO_DIR)/%: export MIN_CLK_ROUTING_LAYER := $(TOP_MIN_CLK_ROUTING_LAYER)
$(ECO_DIR)/%: export MAX_ROUTING_LAYER := $(TOP_MAX_ROUTING_LAYER)
$(ECO_DIR)/%: export GRT_ADJUSTMENT := $(TOP_GRT_ADJUSTMENT)
$(ECO_DIR)/%: export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
$(ECO_DIR)/%: export FILL_CELLS := $(TOP_FILL_CELLS)
$(ECO_DIR)/%: export REPAIR_SLEW_MARGIN_PCT := $(TOP_REPAIR_SLEW_MARGIN_PCT)
$(ECO_DIR)/%: export ECO_SLEW_MARGIN_PCT := $(TOP_ECO_SLEW_MARGIN_PCT)
$(ECO_DIR)/%: export ECO_HOLD_MARGIN_PS := $(TOP_ECO_HOLD_MARGIN_PS)
$(ECO_DIR)/%: export ECO_ROUTE_ITERATIONS := $(ECO_ROUTE_ITERATIONS)
$(ECO_DIR)/%: export ECO_HOLD_TRUNK := $(ECO_HOLD_TRUNK)

eco_openroad = timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -exit -threads $(THREADS) $(1) 2>&1 | tee $(ECO_LOGS)/$(2).log
eco_python = timeout $(STAGE_TIMEOUT) $(OPENROAD) -python -exit -threads $(THREADS) $(1) 2>&1 | tee $(ECO_LOGS)/$(2).log

## Status merge and handshake gates, mapped as release 1.0's synthesis maps

$(ECO_DIR)/gates.stamp: FORCE | $(ECO_LOGS) $(ECO_REPORTS)
	@$(STAMP) $@ $(ECO_MERGE_SOURCE) $(ECO_HANDSHAKE_SOURCE) $(SCRIPTS_DIR)/eco_map.tcl $(ECO_SETTINGS)

$(ECO_DIR)/gates.v $(ECO_DIR)/handshake.v: export ECO_MAP_LIB_FILES := $(call asap7_libs,SS,RVT)
$(ECO_DIR)/gates.v $(ECO_DIR)/handshake.v: export DONT_USE_CELLS := $(TOP_SYNTH_DONT_USE)
$(ECO_DIR)/gates.v $(ECO_DIR)/handshake.v: export CLOCK_PERIOD_PS := $(TOP_CLOCK_PERIOD_PS)
$(ECO_DIR)/gates.v $(ECO_DIR)/handshake.v &: $(ECO_DIR)/gates.stamp
	@echo "== txeq_eco: status merge gates"
	ECO_LOGIC=$(ECO_MERGE_SOURCE) ECO_LOGIC_TOP=txeq_eco_status_merge ECO_MAP_OUT=$(ECO_DIR)/gates.v \
	  ECO_MAP_REPORT=$(ECO_REPORTS)/gates_stat.txt $(YOSYS) -q -l $(ECO_LOGS)/2_gates.log -c $(SCRIPTS_DIR)/eco_map.tcl
	@echo "== txeq_eco: handshake gates"
	ECO_LOGIC=$(ECO_HANDSHAKE_SOURCE) ECO_LOGIC_TOP=txeq_eco_handshake_gate ECO_MAP_OUT=$(ECO_DIR)/handshake.v \
	  ECO_MAP_REPORT=$(ECO_REPORTS)/handshake_stat.txt $(YOSYS) -q -l $(ECO_LOGS)/2_handshake.log -c $(SCRIPTS_DIR)/eco_map.tcl

## New logic, placed beside the response register, with the touched nets routed globally

# Release 1.0's routed top is read, never made here, so that make eco can't start release 1.0's flow.
$(ECO_DIR)/inserted.stamp: $(ECO_DIR)/gates.v $(ECO_DIR)/handshake.v $(ECO_DIR)/synth.v FORCE
	@$(STAMP) $@ $(ECO_START) $(ECO_START_SYNTH_LOG) $(ECO_DIR)/gates.v $(ECO_DIR)/handshake.v $(ECO_DIR)/synth.v \
	  $(SCRIPTS_DIR)/eco_insert.py $(ECO_SETTINGS)

$(ECO_DIR)/inserted.odb: export ECO_START_ODB := $(ECO_START)
$(ECO_DIR)/inserted.odb: export ECO_INSERTED_ODB := $(ECO_DIR)/inserted.odb
$(ECO_DIR)/inserted.odb: export ECO_GATES := $(ECO_DIR)/gates.v
$(ECO_DIR)/inserted.odb: export ECO_HANDSHAKE_GATES := $(ECO_DIR)/handshake.v
$(ECO_DIR)/inserted.odb: export ECO_REFERENCE := $(ECO_DIR)/synth.v
$(ECO_DIR)/inserted.odb: export ECO_START_SYNTH_LOG := $(ECO_START_SYNTH_LOG)
$(ECO_DIR)/inserted.odb: export ECO_FLOP_CELL := $(ECO_FLOP_CELL)
$(ECO_DIR)/inserted.odb: $(ECO_DIR)/inserted.stamp
	@echo "== txeq_eco: insertion"
	$(call eco_python,$(SCRIPTS_DIR)/eco_insert.py,3_insert)

## Route of the touched nets, the clock trunk held, then extraction

## Repair before the route, on the extracted wires of release 1.0 and the new nets unrouted
# The repair after the route then has little left to do, and its route runs only if it changed something.

$(ECO_DIR)/start.spef: $(ECO_DIR)/inserted.stamp $(SCRIPTS_DIR)/eco_extract.tcl
	@echo "== txeq_eco: extraction of release 1.0's route"
	ECO_EXTRACT_INPUT=$(ECO_START) ECO_EXTRACT_OUTPUT=$@ $(call eco_openroad,$(SCRIPTS_DIR)/eco_extract.tcl,3_extract)

$(ECO_DIR)/prerepair.stamp: $(ECO_DIR)/inserted.odb $(ECO_DIR)/start.spef FORCE
	@$(STAMP) $@ $< $(ECO_DIR)/start.spef $(ECO_SDC) $(TOP_SDC) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) \
	  $(SCRIPTS_DIR)/load.tcl \
	  $(SCRIPTS_DIR)/top_timing.tcl $(SCRIPTS_DIR)/eco_repair.tcl $(ECO_SETTINGS)

$(ECO_DIR)/prerepaired.odb: export ECO_SPEF := $(ECO_DIR)/start.spef
$(ECO_DIR)/prerepaired.odb: export ECO_NETS := $(ECO_REPORTS)/eco_nets.txt
$(ECO_DIR)/prerepaired.odb: export SDC_FILE := $(ECO_FUNC_SDC)
$(ECO_DIR)/prerepaired.odb: $(ECO_DIR)/prerepair.stamp
	@echo "== txeq_eco: repair before the route"
	ECO_VIEW=SS ECO_INPUT=inserted ECO_OUTPUT=prerepair_ss ECO_REPORT_NAME=prerepair_SS \
	  $(call eco_openroad,$(SCRIPTS_DIR)/eco_repair.tcl,3_prerepair_SS)
	ECO_VIEW=FF ECO_INPUT=prerepair_ss ECO_OUTPUT=prerepair_ff ECO_REPORT_NAME=prerepair_FF \
	  $(call eco_openroad,$(SCRIPTS_DIR)/eco_repair.tcl,3_prerepair_FF)
	ECO_VIEW=shift ECO_INPUT=prerepair_ff ECO_OUTPUT=prerepaired ECO_REPORT_NAME=prerepair_shift \
	  $(call eco_openroad,$(SCRIPTS_DIR)/eco_repair.tcl,3_prerepair_shift)

$(ECO_DIR)/route.stamp: $(ECO_DIR)/prerepaired.odb FORCE
	@$(STAMP) $@ $< $(SCRIPTS_DIR)/eco_route.py $(SCRIPTS_DIR)/eco_release.py $(SCRIPTS_DIR)/eco_route_shapes.py \
	  $(ECO_SETTINGS) -- ECO_HOLD_TRUNK=$(ECO_HOLD_TRUNK)

# Route in rounds: input, output, log name
# A round that leaves violations writes a retry database without the wires of the nets that the router
# names, and the next round routes them again, up to ECO_ROUTE_ROUNDS.
ECO_ROUTE_ROUNDS ?= 3
# The routed database keeps the trunk held, and a session of its own then releases it.
eco_route_rounds = rm -f $(2) $(basename $(2))_held.odb $(basename $(2))_retry*.odb; input=$(1); \
  for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
    ECO_ROUTE_INPUT=$$input ECO_ROUTE_OUTPUT=$(basename $(2))_held.odb ECO_ROUTE_HELD=$(basename $(2))_held.json \
      ECO_ROUTE_RETRY=$(basename $(2))_retry$$round.odb ECO_ROUTE_REPORT=$(ECO_REPORTS)/$(3)_drc_$$round.rpt \
      $(call eco_python,$(SCRIPTS_DIR)/eco_route.py,$(3)_$$round); \
    if [[ -f $(basename $(2))_held.odb || ! -f $(basename $(2))_retry$$round.odb ]]; then break; fi; \
    input=$(basename $(2))_retry$$round.odb; \
  done; \
  test -f $(basename $(2))_held.odb && \
  ECO_RELEASE_INPUT=$(basename $(2))_held.odb ECO_RELEASE_OUTPUT=$(2) ECO_ROUTE_HELD=$(basename $(2))_held.json \
    $(call eco_python,$(SCRIPTS_DIR)/eco_release.py,$(3)_release) && \
  test -f $(2)

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.stamp
	@echo "== txeq_eco: route"
	$(call eco_route_rounds,$(ECO_DIR)/prerepaired.odb,$@,4_route)

$(ECO_DIR)/route.spef: $(ECO_DIR)/route.odb $(SCRIPTS_DIR)/top_extract.tcl
	@echo "== txeq_eco: extraction"
	$(call eco_openroad,$(SCRIPTS_DIR)/top_extract.tcl,4_extract)

## Slew and hold repair on the extracted route: function at SS, function at FF, scan shift at both
# The function sessions read sign-off's function constraints, in which scan_en and test_mode are held at 0.

$(ECO_DIR)/repair.stamp: $(ECO_DIR)/route.spef FORCE
	@$(STAMP) $@ $< $(ECO_DIR)/route.odb $(ECO_SDC) $(TOP_SDC) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) \
	  $(SCRIPTS_DIR)/load.tcl \
	  $(SCRIPTS_DIR)/top_timing.tcl $(SCRIPTS_DIR)/eco_repair.tcl $(ECO_SETTINGS)

$(ECO_DIR)/repaired.odb: export ECO_SPEF := $(ECO_DIR)/route.spef
$(ECO_DIR)/repaired.odb: export ECO_NETS := $(ECO_REPORTS)/eco_nets.txt
$(ECO_DIR)/repaired.odb: export SDC_FILE := $(ECO_FUNC_SDC)
$(ECO_DIR)/repaired.odb: $(ECO_DIR)/repair.stamp
	@echo "== txeq_eco: repair"
	ECO_VIEW=SS ECO_INPUT=route ECO_OUTPUT=repair_ss ECO_REPORT_NAME=repair_SS \
	  $(call eco_openroad,$(SCRIPTS_DIR)/eco_repair.tcl,5_repair_SS)
	ECO_VIEW=FF ECO_INPUT=repair_ss ECO_OUTPUT=repair_ff ECO_REPORT_NAME=repair_FF \
	  $(call eco_openroad,$(SCRIPTS_DIR)/eco_repair.tcl,5_repair_FF)
	ECO_VIEW=shift ECO_INPUT=repair_ff ECO_OUTPUT=repaired ECO_REPORT_NAME=repair_shift \
	  $(call eco_openroad,$(SCRIPTS_DIR)/eco_repair.tcl,5_repair_shift)

## Route of what the repair touched, the clock trunk held again

$(ECO_DIR)/eco.stamp: $(ECO_DIR)/repaired.odb FORCE
	@$(STAMP) $@ $< $(SCRIPTS_DIR)/eco_route.py $(SCRIPTS_DIR)/eco_release.py $(SCRIPTS_DIR)/eco_route_shapes.py \
	  $(SCRIPTS_DIR)/eco_open_nets.py $(ECO_SETTINGS) -- ECO_HOLD_TRUNK=$(ECO_HOLD_TRUNK)

# The route runs only when the repair left nets without wires, since a route with ECO_HOLD_TRUNK 0 also routes
# the trunk again.
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.stamp
	@echo "== txeq_eco: route after repair"
	rm -f $(ECO_REPORTS)/repaired_open_nets.txt
	ECO_ROUTE_INPUT=$(ECO_DIR)/repaired.odb ECO_OPEN_NETS=$(ECO_REPORTS)/repaired_open_nets.txt \
	  $(call eco_python,$(SCRIPTS_DIR)/eco_open_nets.py,6_open_nets)
	open_nets=$$(cat $(ECO_REPORTS)/repaired_open_nets.txt); \
	if [[ $$open_nets == 0 ]]; then echo "eco: the repair changed no net, the repaired database is the ECO's"; \
	  cp $(ECO_DIR)/repaired.odb $@; else $(call eco_route_rounds,$(ECO_DIR)/repaired.odb,$@,6_route); fi

## Held trunk trial on the lane's route, whose clock root carries a non-default rule as the top's trunk does
# Some signal nets lose their wires and are routed with the root held as ECO_HOLD_TRUNK says: with 1 the
# router aborts as it leaves, as in the top's held runs, in about four minutes.

ECO_TRIAL_DIR := build/eco_hold_trial
ECO_TRIAL_NETS := 60

.PHONY: eco-hold-trial
eco-hold-trial: $(LANE_DIR)/route.odb
	@mkdir -p $(ECO_TRIAL_DIR)
	rm -f $(ECO_TRIAL_DIR)/*.odb $(ECO_TRIAL_DIR)/held.json
	ECO_TRIAL_INPUT=$< ECO_TRIAL_OUTPUT=$(ECO_TRIAL_DIR)/open.odb ECO_TRIAL_NETS=$(ECO_TRIAL_NETS) \
	  $(OPENROAD) -python -exit -threads $(THREADS) $(SCRIPTS_DIR)/eco_hold_trial.py 2>&1 | tee $(ECO_TRIAL_DIR)/open.log
	ECO_ROUTE_INPUT=$(ECO_TRIAL_DIR)/open.odb ECO_ROUTE_OUTPUT=$(ECO_TRIAL_DIR)/held.odb \
	  ECO_ROUTE_HELD=$(ECO_TRIAL_DIR)/held.json ECO_ROUTE_RETRY=$(ECO_TRIAL_DIR)/retry.odb \
	  ECO_ROUTE_REPORT=$(ECO_TRIAL_DIR)/drc.rpt ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_HOLD_TRUNK=$(ECO_HOLD_TRUNK) \
	  MIN_ROUTING_LAYER=$(LANE_MIN_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(LANE_MIN_CLK_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(LANE_MAX_ROUTING_LAYER) \
	  $(OPENROAD) -python -exit -threads $(THREADS) $(SCRIPTS_DIR)/eco_route.py 2>&1 | tee $(ECO_TRIAL_DIR)/route.log
	ECO_RELEASE_INPUT=$(ECO_TRIAL_DIR)/held.odb ECO_RELEASE_OUTPUT=$(ECO_TRIAL_DIR)/route.odb \
	  ECO_ROUTE_HELD=$(ECO_TRIAL_DIR)/held.json \
	  $(OPENROAD) -python -exit -threads $(THREADS) $(SCRIPTS_DIR)/eco_release.py 2>&1 | tee $(ECO_TRIAL_DIR)/release.log

## The ECO's own lists of changed cells and nets, against release 1.0's routed top

$(ECO_REPORTS)/eco_changes.txt: $(ECO_DIR)/eco.odb $(SCRIPTS_DIR)/eco_lists.py
	ECO_START_ODB=$(ECO_START) ECO_FINAL_ODB=$< ECO_LISTS=$@ $(call eco_python,$(SCRIPTS_DIR)/eco_lists.py,6_lists)

## Fill, final database and GDS, as release 1.0's

$(ECO_DIR)/final.stamp: $(ECO_DIR)/eco.odb FORCE
	@$(STAMP) $@ $< $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/top_final.tcl $(ECO_SETTINGS)

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def &: $(ECO_DIR)/final.stamp
	@echo "== txeq_eco: fill"
	$(call eco_openroad,$(SCRIPTS_DIR)/top_final.tcl,7_final)

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.def $(TOP_LYT) FORCE
	@$(STAMP) $@ $(ECO_DIR)/final.def $(TOP_LYT) $(SCRIPTS_DIR)/top_stream_gds.py $(TOP_KIT_GDS) $(TOP_LANE_GDS)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp
	@echo "== txeq_eco: GDS"
	timeout $(STAGE_TIMEOUT) $(KLAYOUT) -zz -r $(SCRIPTS_DIR)/top_stream_gds.py -rd design=txeq \
	  -rd def_file=$(ECO_DIR)/final.def -rd tech_file=$(TOP_LYT) -rd 'gds_files=$(TOP_KIT_GDS)' \
	  -rd 'block_files=$(TOP_LANE_GDS)' -rd 'allow_empty=fakeram.*' -rd out_file=$@ 2>&1 | tee $(ECO_LOGS)/8_gds.log

$(ECO_REPORTS)/routed.png: export IMAGE_LIMIT_BYTES := 200000
$(ECO_REPORTS)/routed.png: $(ECO_DIR)/final.odb $(SCRIPTS_DIR)/top_routed_picture.tcl
	QT_QPA_PLATFORM=offscreen $(call eco_openroad,$(SCRIPTS_DIR)/top_routed_picture.tcl,9_picture)

.PHONY: eco eco-route eco-repair
eco-route: $(ECO_DIR)/route.spef
eco-repair: $(ECO_DIR)/repaired.odb
eco: $(ECO_DIR)/final.gds $(ECO_REPORTS)/routed.png $(ECO_REPORTS)/eco_changes.txt

## Sign-off of release 1.1 and the project's own figures on the ECO's layout

ECO_SIGNOFF_DIR := build/signoff/txeq_eco
ECO_FLAT_DIR := build/flat_eco
ECO_IDLE_DIR := build/idle_eco
ECO_FIGURES_DIR := build/figures_eco
ECO_SIMS_DIR := build/sims_eco

.PHONY: signoff-eco signoff-eco-top flat-timing-eco idle-ratio-eco level-figures-eco
.PHONY: sim-scan-lane-eco sim-scan-top-eco sim-reset-eco

# A run that writes its figures to runs/signoff.csv takes SIGNOFF_ECO_FLAGS=--record
# Sign-off refuses --record with --release, so the release bars need a run of their own after it.
SIGNOFF_ECO_FLAGS ?=

signoff-eco-top:
	$(SIGNOFF) run signoff/txeq_eco.toml -j $(THREADS) $(SIGNOFF_ECO_FLAGS)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(ECO_SIGNOFF_DIR) FLAT_DIR=$(ECO_FLAT_DIR) FLAT_TOP_SDC=txeq_eco

# The lane's idle run is the one of the lane's own bench, as for release 1.0
idle-ratio-eco:
	@mkdir -p $(ECO_IDLE_DIR)
	$(SIGNOFF) run signoff/txeq_lane.toml --only power -D power_run=idle -j $(THREADS) --out $(ECO_IDLE_DIR)/txeq_lane
	$(SIGNOFF) run signoff/txeq_eco.toml --only power -D power_run=idle -j $(THREADS) --out $(ECO_IDLE_DIR)/txeq_eco
	$(IDLE_RATIO) --lane-workload $(LANE_SIGNOFF_DIR) --lane-idle $(ECO_IDLE_DIR)/txeq_lane \
	  --top-workload $(ECO_SIGNOFF_DIR) --top-idle $(ECO_IDLE_DIR)/txeq_eco --top-name txeq_eco --out $(ECO_IDLE_DIR) \
	  2>&1 | tee $(ECO_IDLE_DIR)/idle_ratio.log

level-figures-eco:
	$(MAKE) --no-print-directory level-figures TOP_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) TOP_DIR=$(ECO_DIR) \
	  FIGURES_DIR=$(ECO_FIGURES_DIR) TOP_SIGNOFF_NAME=txeq_eco

sim-scan-lane-eco:
	$(MAKE) --no-print-directory sim-scan-lane SIMS_DIR=$(ECO_SIMS_DIR)

# The ECO's chain report: release 1.0's, with the count flops in the chain that holds framing_error_q
ECO_SCAN_CHAIN := 33

$(ECO_REPORTS)/scan_chains.txt: $(TOP_REPORTS)/scan_chains.txt $(ECO_DIR)/inserted.odb scripts/eco_chain_report.py
	$(PYTHON) scripts/eco_chain_report.py --start-report $(TOP_REPORTS)/scan_chains.txt \
	  --insert-log $(ECO_LOGS)/3_insert.log --chain $(ECO_SCAN_CHAIN) --out $@

sim-scan-top-eco: $(ECO_REPORTS)/scan_chains.txt
	$(MAKE) --no-print-directory sim-scan-top SIM_TOP_ODB=$(ECO_DIR)/final.odb SIMS_DIR=$(ECO_SIMS_DIR) \
	  SIM_TOP_REPORT=$(ECO_REPORTS)/scan_chains.txt

# The reset simulation runs on the ECO's final netlist as sign-off wrote it
sim-reset-eco:
	@mkdir -p $(ECO_SIMS_DIR)
	$(PYTHON) scripts/sim_reset.py --top $(ECO_SIGNOFF_DIR)/layout/final.v --lane $(LANE_DIR)/synth.v \
	  --out $(ECO_SIMS_DIR)/reset --timeout $(SIM_TIMEOUT) 2>&1 | tee $(ECO_SIMS_DIR)/reset.log

## Everything from a clean checkout: release 1.0's flow, the ECO and its sign-off, in order
# The lane's whole run comes before the top's, whose levels check reads it. The steps and their
# summary are those of make signoff.

SIGNOFF_ECO_STEPS := lane-finish signoff-lane top-route-all eco signoff-eco-top flat-timing-eco idle-ratio-eco \
  level-figures-eco sim-scan-lane-eco sim-scan-top-eco sim-reset-eco eco-decode-check eco-block-check

signoff-eco:
	$(MAKE) --no-print-directory signoff SIGNOFF_STEPS="$(SIGNOFF_ECO_STEPS)" SIGNOFF_STEPS_DIR=build/signoff_eco_steps

## Views of release 1.1's top for its user, as release 1.0's, and the hand-off of both levels

ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_FILES := $(subst $(TOP_VIEWS)/,$(ECO_VIEWS)/,$(TOP_VIEW_FILES))

$(ECO_DIR)/views.stamp: $(ECO_DIR)/final.odb FORCE
	@$(STAMP) $@ $< $(ECO_SDC) $(TOP_SDC) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) $(SCRIPTS_DIR)/load.tcl \
	  $(SCRIPTS_DIR)/views_timing.tcl $(SCRIPTS_DIR)/views_physical.tcl $(SCRIPTS_DIR)/top_views_sdc.tcl $(ECO_SETTINGS)

# Write each corner's Liberty in a session of its own, then the abstract, netlist and each mode's SDC
$(ECO_VIEW_FILES) &: $(ECO_DIR)/views.stamp
	@echo "== txeq_eco: views"
	@mkdir -p $(ECO_VIEWS)
	CORNER=SS $(call eco_openroad,$(SCRIPTS_DIR)/views_timing.tcl,10_views_SS)
	CORNER=TT $(call eco_openroad,$(SCRIPTS_DIR)/views_timing.tcl,10_views_TT)
	CORNER=FF $(call eco_openroad,$(SCRIPTS_DIR)/views_timing.tcl,10_views_FF)
	PHYSICAL_CELLS='$(TAP_CELL_NAME) $(TOP_FILL_CELLS)' $(call eco_openroad,$(SCRIPTS_DIR)/views_physical.tcl,10_views_physical)
	MODE=func MODE_SDC=$(ECO_FUNC_SDC) $(call eco_openroad,$(SCRIPTS_DIR)/top_views_sdc.tcl,10_views_func)
	MODE=shift MODE_SDC=$(ECO_SHIFT_SDC) $(call eco_openroad,$(SCRIPTS_DIR)/top_views_sdc.tcl,10_views_shift)

.PHONY: eco-views handoff-eco integration-figures-eco
eco-views: $(ECO_VIEW_FILES)

# Collect the lane's views and release 1.1's top, e.g. make handoff-eco RELEASE_RUN=release_1_1
handoff-eco: $(LANE_VIEW_FILES) $(LANE_DIR)/final.gds $(ECO_VIEW_FILES) $(ECO_DIR)/final.gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/txeq_lane $(HANDOFF_DIR)/txeq
	$(PIN_ORDER) $(LANE_DIR)/final.odb --out $(HANDOFF_DIR)/txeq_lane/txeq_lane_pins.txt
	$(PIN_ORDER) $(ECO_DIR)/final.odb --out $(HANDOFF_DIR)/txeq/txeq_pins.txt
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --run '$(RELEASE_RUN)' txeq_lane=$(LANE_DIR) txeq=$(ECO_DIR)

# Figures of doc/integration.rst from release 1.1's runs, e.g. make integration-figures-eco FIGURES_RUN=release_1_1
integration-figures-eco:
	$(PIN_ORDER) $(LANE_DIR)/final.odb --doc doc/integration.rst
	$(PIN_ORDER) $(ECO_DIR)/final.odb --doc doc/integration.rst
	$(PYTHON) scripts/integration_figures.py --flat $(ECO_FLAT_DIR) --idle $(ECO_IDLE_DIR) --top-workload $(ECO_SIGNOFF_DIR) \
	  --top-idle $(ECO_IDLE_DIR)/txeq_eco --run '$(FIGURES_RUN)' --lane-run '$(FIGURES_LANE_RUN)' --doc doc/integration.rst
