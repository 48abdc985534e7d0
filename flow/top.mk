# Top level txeq

include $(FLOW_DIR)/txeq/config.mk

TOP_DIR := build/txeq
TOP_REPORTS := $(TOP_DIR)/reports
TOP_LOGS := $(TOP_DIR)/logs
TOP_SETTINGS := $(FLOW_DIR)/txeq/config.mk $(FLOW_DIR)/Makefile.mk

# Session settings of every top stage
$(TOP_DIR)/%: export DESIGN := txeq
$(TOP_DIR)/%: export STAGE_DIR := $(TOP_DIR)
$(TOP_DIR)/%: export REPORT_DIR := $(TOP_REPORTS)
$(TOP_DIR)/%: export RTL_FILES := $(TOP_RTL)
$(TOP_DIR)/%: export SDC_FILE := $(TOP_SDC)
$(TOP_DIR)/%: export CLOCK_PERIOD_PS := $(TOP_CLOCK_PERIOD_PS)
$(TOP_DIR)/%: export SS_LIB_FILES := $(foreach vt,$(TOP_REPAIR_VTS),$(call asap7_libs,SS,$(vt))) $(TOP_SRAM_LIBS) $(TOP_LANE_LIB_SS)
$(TOP_DIR)/%: export FF_LIB_FILES := $(foreach vt,$(TOP_REPAIR_VTS),$(call asap7_libs,FF,$(vt))) $(TOP_SRAM_LIBS) $(TOP_LANE_LIB_FF)
$(TOP_DIR)/%: export MACRO_LEFS := $(TOP_SRAM_LEFS) $(TOP_LANE_LEF)
$(TOP_DIR)/%: export DONT_USE_CELLS := $(TOP_DONT_USE)
$(TOP_DIR)/%: export NORTH_STRIP_UM := $(TOP_NORTH_STRIP_UM)
$(TOP_DIR)/%: export LANE_CHANNEL_UM := $(TOP_LANE_CHANNEL_UM)
$(TOP_DIR)/%: export ROW_GAP_UM := $(TOP_ROW_GAP_UM)
$(TOP_DIR)/%: export LOGIC_COLUMN_UM := $(TOP_LOGIC_COLUMN_UM)
$(TOP_DIR)/%: export TAP_CHANNEL_UM := $(TOP_TAP_CHANNEL_UM)
$(TOP_DIR)/%: export MIN_ROW_UM := $(TOP_MIN_ROW_UM)
$(TOP_DIR)/%: export PIN_LAYER_WEST := $(TOP_PIN_LAYER_WEST)
$(TOP_DIR)/%: export PIN_LAYER_EAST := $(TOP_PIN_LAYER_EAST)
$(TOP_DIR)/%: export PIN_LAYER_NORTH := $(TOP_PIN_LAYER_NORTH)
$(TOP_DIR)/%: export STRAP_PITCH_UM := $(TOP_STRAP_PITCH_UM)
$(TOP_DIR)/%: export STRAP_WIDTH_UM := $(TOP_STRAP_WIDTH_UM)
$(TOP_DIR)/%: export STRAP_SPACING_UM := $(TOP_STRAP_SPACING_UM)
$(TOP_DIR)/%: export M8_PITCH_UM := $(TOP_M8_PITCH_UM)
$(TOP_DIR)/%: export M8_WIDTH_UM := $(TOP_M8_WIDTH_UM)
$(TOP_DIR)/%: export M9_PITCH_UM := $(TOP_M9_PITCH_UM)
$(TOP_DIR)/%: export M9_WIDTH_UM := $(TOP_M9_WIDTH_UM)
$(TOP_DIR)/%: export PLACE_DENSITY := $(TOP_PLACE_DENSITY)
$(TOP_DIR)/%: export SCAN_FIRST_CHAIN := $(TOP_SCAN_FIRST_CHAIN)
$(TOP_DIR)/%: export SCAN_CHAINS := $(TOP_SCAN_CHAINS)
$(TOP_DIR)/%: export SCAN_MAX_LENGTH := $(TOP_SCAN_MAX_LENGTH)
$(TOP_DIR)/%: export SCAN_EXCLUDE := $(TOP_SCAN_EXCLUDE)
$(TOP_DIR)/%: export LOCKUP_CELL := $(TOP_LOCKUP_CELL)
$(TOP_DIR)/%: export SETUP_MARGIN_PS := $(TOP_SETUP_MARGIN_PS)
$(TOP_DIR)/%: export SLVT_MAX_PCT := $(TOP_SLVT_MAX_PCT)
$(TOP_DIR)/%: export ALLOWED_MACROS := $(TOP_SRAMS) txeq_lane
$(TOP_DIR)/%: export CLUSTER_OFFSET_UM := $(TOP_CLUSTER_OFFSET_UM)
$(TOP_DIR)/%: export MUX_CELL := $(TOP_MUX_CELL)
$(TOP_DIR)/%: export STRAY_UM := $(TOP_STRAY_UM)
$(TOP_DIR)/%: export GATE_CELL := $(TOP_GATE_CELL)
$(TOP_DIR)/%: export LANE_GATE_CELL := $(TOP_LANE_GATE_CELL)
$(TOP_DIR)/%: export TRUNK_BUFFER := $(TOP_TRUNK_BUFFER)
$(TOP_DIR)/%: export BRANCH_BUFFER := $(TOP_BRANCH_BUFFER)
$(TOP_DIR)/%: export LEAF_BUFFER := $(TOP_LEAF_BUFFER)
$(TOP_DIR)/%: export CTS_CLUSTER_SIZE := $(TOP_CTS_CLUSTER_SIZE)
$(TOP_DIR)/%: export CTS_CLUSTER_DIAMETER_UM := $(TOP_CTS_CLUSTER_DIAMETER_UM)
$(TOP_DIR)/%: export PAD_BUFFER := $(TOP_PAD_BUFFER)
$(TOP_DIR)/%: export PAD_DELAY_PS := $(TOP_PAD_DELAY_PS)
$(TOP_DIR)/%: export PAD_OVERSHOOT_PS := $(TOP_PAD_OVERSHOOT_PS)
$(TOP_DIR)/%: export CTS_SETUP_MARGIN_PS := $(TOP_CTS_SETUP_MARGIN_PS)
$(TOP_DIR)/%: export HOLD_MARGIN_PS := $(TOP_HOLD_MARGIN_PS)
# Repair after the tree and at global route
# The slew margin covers the platform's wire estimates, which read up to 31% less capacitance than
# extraction on the long M3 nets of the packet port (run top_rebuild: 21 pins over the limit at SS
# after a 10% margin). The shift sessions read the shift constraints with test_mode and scan_en left free.
TOP_REPAIR_SLEW_MARGIN_PCT := 25
$(TOP_DIR)/%: export SHIFT_SDC_FILE := $(TOP_SHIFT_SDC)
$(TOP_DIR)/%: export REPAIR_SLEW_MARGIN_PCT := $(TOP_REPAIR_SLEW_MARGIN_PCT)

# ECO margins and settings
# The session times the shift constraints at SS and FF at once, so its margins stand for the
# extraction's differences from sign-off's alone. On the run of commit ae39028 the slews on the
# extracted route matched sign-off's to a picosecond and hold in scan shift at FF to 0.6 ps.
TOP_ECO_SLEW_MARGIN_PCT := 5
TOP_ECO_HOLD_MARGIN_PS := 5
# Nets routed again besides the touched ones: the signal nets with a pin on a cell within this many um
# of a new or resized cell, so 0 takes those of the cells that abut one; "all" signal nets but the
# ports' nets and those with a non-default rule; or "every" net, the clock nets too.
TOP_ECO_CLEAR_UM := 0
# The router's iterations in each round of the ECO's route, and the rounds
TOP_ECO_ROUTE_ITERATIONS := 20
TOP_ECO_ROUTE_ROUNDS := 3
# With 1, violations left after the last round send every net to the router again with its guides
# (the ECO of run top_eco_signoff), which the run's log states; with 0 the stage stops there. With no
# rounds, the full reroute follows the repair at once.
TOP_ECO_FULL_REROUTE := 1
# The clock trunk's wires are routed again with the touched nets (1) or kept (0)
TOP_ECO_REROUTE_TRUNK := 1
TOP_ECO_REPAIR := 1
$(TOP_DIR)/%: export ECO_SLEW_MARGIN_PCT := $(TOP_ECO_SLEW_MARGIN_PCT)
$(TOP_DIR)/%: export ECO_HOLD_MARGIN_PS := $(TOP_ECO_HOLD_MARGIN_PS)
$(TOP_DIR)/%: export ECO_CLEAR_UM := $(TOP_ECO_CLEAR_UM)
$(TOP_DIR)/%: export ECO_ROUTE_ITERATIONS := $(TOP_ECO_ROUTE_ITERATIONS)
$(TOP_DIR)/%: export ECO_ROUTE_ROUNDS := $(TOP_ECO_ROUTE_ROUNDS)
$(TOP_DIR)/%: export ECO_REPAIR := $(TOP_ECO_REPAIR)
$(TOP_DIR)/%: export ECO_FULL_REROUTE := $(TOP_ECO_FULL_REROUTE)
$(TOP_DIR)/%: export ECO_REROUTE_TRUNK := $(TOP_ECO_REROUTE_TRUNK)
$(TOP_DIR)/%: export MIN_ROUTING_LAYER := $(TOP_MIN_ROUTING_LAYER)
$(TOP_DIR)/%: export MIN_CLK_ROUTING_LAYER := $(TOP_MIN_CLK_ROUTING_LAYER)
$(TOP_DIR)/%: export MAX_ROUTING_LAYER := $(TOP_MAX_ROUTING_LAYER)
$(TOP_DIR)/%: export GRT_ADJUSTMENT := $(TOP_GRT_ADJUSTMENT)
$(TOP_DIR)/%: export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
$(TOP_DIR)/%: export FILL_CELLS := $(TOP_FILL_CELLS)
$(TOP_DIR)/%: export BUMP_PITCH_UM := $(TOP_BUMP_PITCH_UM)
$(TOP_DIR)/%: export BUMP_PAD_UM := $(TOP_BUMP_PAD_UM)
$(TOP_DIR)/%: export FEED_STEP_UM := $(TOP_FEED_STEP_UM)
$(TOP_DIR)/%: export BUMP_LAYER := $(TOP_BUMP_LAYER)
$(TOP_DIR)/%: export TT_LIB_FILES := $(foreach vt,$(TOP_REPAIR_VTS),$(call asap7_libs,TT,$(vt))) $(TOP_SRAM_LIBS) \
  $(TOP_LANE_LIB_TT)

# Run one OpenROAD stage: script, log name
top_openroad = timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -exit -threads $(THREADS) $(1) 2>&1 | tee $(TOP_LOGS)/$(2).log
top_python = timeout $(STAGE_TIMEOUT) $(OPENROAD) -python -exit -threads $(THREADS) $(1) 2>&1 | tee $(TOP_LOGS)/$(2).log

$(TOP_DIR) $(TOP_REPORTS) $(TOP_LOGS):
	@mkdir -p $@

## Synthesis, lanes and SRAMs as black boxes

$(TOP_DIR)/synth.stamp: FORCE | $(TOP_LOGS) $(TOP_REPORTS)
	@$(STAMP) $@ $(TOP_RTL) $(SCRIPTS_DIR)/synth.tcl $(TOP_SETTINGS)

$(TOP_DIR)/synth.v: export SYNTH_LIB_FILES := $(call asap7_libs,SS,RVT)
$(TOP_DIR)/synth.v: export SYNTH_DFF_LIB_FILE := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
$(TOP_DIR)/synth.v: export SYNTH_MACRO_LIB_FILES := $(TOP_SRAM_LIBS)
$(TOP_DIR)/synth.v: export SYNTH_BLACKBOXES := $(TOP_BLACKBOXES)
$(TOP_DIR)/synth.v: export SYNTH_KEEP_MODULES := $(TOP_KEEP_MODULES)
$(TOP_DIR)/synth.v: export DONT_USE_CELLS := $(TOP_SYNTH_DONT_USE)
$(TOP_DIR)/synth.v: export ABC_SCRIPT :=
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@echo "== txeq: synthesis"
	$(YOSYS) -q -l $(TOP_LOGS)/1_synth.log -c $(SCRIPTS_DIR)/synth.tcl
	$(PYTHON) $(SCRIPTS_DIR)/synth_report.py $(TOP_REPORTS)/synth_stat.txt $(TOP_REPORTS)/synth.txt

## Stand-in abstract of the lane from its power grid stage, used until make lane-abstract has written the views
# The lane's own stages are not made from here, so the top never restarts the lane flow.

$(TOP_DIR)/lane.stamp: FORCE | $(TOP_LOGS)
	@$(STAMP) $@ build/txeq_lane/pdn.odb $(SCRIPTS_DIR)/top_lane_standin.tcl

$(TOP_DIR)/lane/txeq_lane.lef: $(TOP_DIR)/lane.stamp
	@mkdir -p $(@D)
	$(call top_openroad,$(SCRIPTS_DIR)/top_lane_standin.tcl,2_lane_standin)

## Floorplan: outline, macros, rows, tracks, pins, taps

# The lane's views are hashed but not made from here, and every later stage follows their changes.
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(filter $(TOP_DIR)/%,$(TOP_LANE_LEF)) FORCE
	@$(STAMP) $@ $< $(TOP_LANE_LEF) $(TOP_LANE_LIB_SS) $(TOP_LANE_LIB_FF) $(SCRIPTS_DIR)/top_floorplan.py \
	  $(TOP_SETTINGS)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@echo "== txeq: floorplan"
	$(call top_python,$(SCRIPTS_DIR)/top_floorplan.py,2_floorplan)

## Power grid

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/top_pdn.tcl $(TOP_SETTINGS)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	@echo "== txeq: power grid"
	$(call top_openroad,$(SCRIPTS_DIR)/top_pdn.tcl,3_pdn)

## Scan flop swap, the reset synchronizers excluded

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< $(SCRIPTS_DIR)/scan_swap.py $(TOP_SETTINGS)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.stamp
	@echo "== txeq: scan swap"
	$(call top_python,$(SCRIPTS_DIR)/scan_swap.py,4_scan)

## Global placement and the top's chain stitching

$(TOP_DIR)/gpl.stamp: $(TOP_DIR)/scan.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/global_place.tcl \
	  $(SCRIPTS_DIR)/top_scan_stitch.py $(TOP_SETTINGS)

$(TOP_DIR)/gpl.odb: $(TOP_DIR)/gpl.stamp
	@echo "== txeq: global placement"
	$(call top_openroad,$(SCRIPTS_DIR)/global_place.tcl,5_gpl)
	$(call top_python,$(SCRIPTS_DIR)/top_scan_stitch.py,5_stitch)

## Repair design

$(TOP_DIR)/rsz.stamp: $(TOP_DIR)/gpl.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/repair_design.tcl $(TOP_SETTINGS)

$(TOP_DIR)/rsz.odb: $(TOP_DIR)/rsz.stamp
	@echo "== txeq: repair design"
	$(call top_openroad,$(SCRIPTS_DIR)/repair_design.tcl,6_rsz)

## Detailed placement

$(TOP_DIR)/dpl.stamp: $(TOP_DIR)/rsz.odb FORCE
	@$(STAMP) $@ $< $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/detail_place.tcl $(TOP_SETTINGS)

$(TOP_DIR)/dpl.odb: $(TOP_DIR)/dpl.stamp
	@echo "== txeq: detailed placement"
	$(call top_openroad,$(SCRIPTS_DIR)/detail_place.tcl,7_dpl)

## Timing repair at placement

$(TOP_DIR)/placed.stamp: $(TOP_DIR)/dpl.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/repair_timing.tcl $(TOP_SETTINGS)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/placed.stamp
	@echo "== txeq: timing repair"
	$(call top_openroad,$(SCRIPTS_DIR)/repair_timing.tcl,8_rtp)

## Reports

$(TOP_DIR)/report.stamp: $(TOP_DIR)/placed.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/top_report.tcl \
	  $(SCRIPTS_DIR)/top_picture.py $(TOP_SETTINGS)

$(TOP_REPORTS)/placed.txt: $(TOP_DIR)/report.stamp
	@echo "== txeq: reports"
	$(call top_openroad,$(SCRIPTS_DIR)/top_report.tcl,9_report)
	$(call top_python,$(SCRIPTS_DIR)/top_picture.py,9_picture)

## Clock tree: trunk, gates, the trees below them and padding, then timing repair
# Each functional repair and report session times one corner, as sign-off does. The shift session
# then repairs hold in scan shift, and the reports check the functional view after it.

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SHIFT_SDC) $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/top_timing.tcl \
	  $(SCRIPTS_DIR)/top_clock_tree.tcl $(SCRIPTS_DIR)/top_repair.tcl $(SCRIPTS_DIR)/top_stage_report.tcl \
	  $(TOP_SETTINGS) -- REPAIR_SLEW_MARGIN_PCT=$(TOP_REPAIR_SLEW_MARGIN_PCT)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	@echo "== txeq: clock tree"
	$(call top_openroad,$(SCRIPTS_DIR)/top_clock_tree.tcl,10_cts)
	CORNER=SS INPUT=tree OUTPUT=cts_ss $(call top_openroad,$(SCRIPTS_DIR)/top_repair.tcl,10_cts_repair_SS)
	CORNER=FF INPUT=cts_ss OUTPUT=cts_ff $(call top_openroad,$(SCRIPTS_DIR)/top_repair.tcl,10_cts_repair_FF)
	CORNER=shift INPUT=cts_ff OUTPUT=cts $(call top_openroad,$(SCRIPTS_DIR)/top_repair.tcl,10_cts_repair_shift)
	CORNER=SS STAGE=cts $(call top_openroad,$(SCRIPTS_DIR)/top_stage_report.tcl,10_cts_report_SS)
	CORNER=FF STAGE=cts $(call top_openroad,$(SCRIPTS_DIR)/top_stage_report.tcl,10_cts_report_FF)

## Global route, with repair at SS, hold repair at FF and then in scan shift

$(TOP_DIR)/grt.stamp: $(TOP_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SHIFT_SDC) $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/top_timing.tcl \
	  $(SCRIPTS_DIR)/top_global_route.tcl $(SCRIPTS_DIR)/top_stage_report.tcl $(TOP_SETTINGS) -- \
	  REPAIR_SLEW_MARGIN_PCT=$(TOP_REPAIR_SLEW_MARGIN_PCT)

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.stamp
	@echo "== txeq: global route"
	CORNER=SS INPUT=cts OUTPUT=grt_ss $(call top_openroad,$(SCRIPTS_DIR)/top_global_route.tcl,11_grt_SS)
	CORNER=FF INPUT=grt_ss OUTPUT=grt_ff $(call top_openroad,$(SCRIPTS_DIR)/top_global_route.tcl,11_grt_FF)
	CORNER=shift INPUT=grt_ff OUTPUT=grt $(call top_openroad,$(SCRIPTS_DIR)/top_global_route.tcl,11_grt_shift)
	CORNER=SS STAGE=grt $(call top_openroad,$(SCRIPTS_DIR)/top_stage_report.tcl,11_grt_report_SS)
	CORNER=FF STAGE=grt $(call top_openroad,$(SCRIPTS_DIR)/top_stage_report.tcl,11_grt_report_FF)

## Detailed route, then each corner timed on the extracted wires
# The routed database is the recipe's last output, so that a failing report never deletes it.

$(TOP_DIR)/route.stamp: $(TOP_DIR)/grt.odb FORCE
	@$(STAMP) $@ $< $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/top_detail_route.tcl $(TOP_SETTINGS)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	@echo "== txeq: detailed route"
	$(call top_openroad,$(SCRIPTS_DIR)/top_detail_route.tcl,12_route)

$(TOP_DIR)/route.spef: $(TOP_DIR)/route.odb $(SCRIPTS_DIR)/top_extract.tcl
	@echo "== txeq: extraction"
	$(call top_openroad,$(SCRIPTS_DIR)/top_extract.tcl,12_extract)

$(TOP_REPORTS)/route_SS.txt $(TOP_REPORTS)/route_FF.txt &: $(TOP_DIR)/route.spef $(TOP_SDC) $(SCRIPTS_DIR)/top_timing.tcl \
  $(SCRIPTS_DIR)/top_stage_report.tcl
	CORNER=SS STAGE=route $(call top_openroad,$(SCRIPTS_DIR)/top_stage_report.tcl,12_route_report_SS)
	CORNER=FF STAGE=route $(call top_openroad,$(SCRIPTS_DIR)/top_stage_report.tcl,12_route_report_FF)

## ECO on the routed database: slew on the extracted wires and the last hold misses
# Only new and resized cells move, and only the nets that they touch are routed again.

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb $(TOP_DIR)/route.spef FORCE
	@$(STAMP) $@ $< $(TOP_DIR)/route.spef $(TOP_SDC) $(TOP_SHIFT_SDC) $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/top_timing.tcl \
	  $(SCRIPTS_DIR)/top_eco.tcl $(SCRIPTS_DIR)/top_eco_route.tcl $(TOP_SETTINGS) -- \
	  ECO_SLEW_MARGIN_PCT=$(TOP_ECO_SLEW_MARGIN_PCT) ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) \
	  ECO_CLEAR_UM=$(TOP_ECO_CLEAR_UM) ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
	  ECO_ROUTE_ROUNDS=$(TOP_ECO_ROUTE_ROUNDS) ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_FULL_REROUTE=$(TOP_ECO_FULL_REROUTE) \
	  ECO_REROUTE_TRUNK=$(TOP_ECO_REROUTE_TRUNK)

# Each route round that leaves violations destroys the wires of the nets that the router names.
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	@echo "== txeq: ECO"
	rm -f $@ $(TOP_DIR)/eco_round*.odb $(TOP_DIR)/eco_violations.odb $(TOP_DIR)/eco_full_reroute
	$(call top_openroad,$(SCRIPTS_DIR)/top_eco.tcl,13_eco)
	for round in $$(seq 1 $$(( $(TOP_ECO_ROUTE_ROUNDS) + $(TOP_ECO_FULL_REROUTE) ))); do \
	  ECO_ROUND=$$round $(call top_openroad,$(SCRIPTS_DIR)/top_eco_route.tcl,13_eco_route_$$round); \
	  if [[ -f $@ || -f $(TOP_DIR)/eco_violations.odb ]]; then break; fi; \
	done
	test -f $@

## Fill and final database

$(TOP_DIR)/final.stamp: $(TOP_DIR)/eco.odb FORCE
	@$(STAMP) $@ $< $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/top_final.tcl $(TOP_SETTINGS)

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def &: $(TOP_DIR)/final.stamp
	@echo "== txeq: fill"
	$(call top_openroad,$(SCRIPTS_DIR)/top_final.tcl,13_final)

## GDS, streamed by KLayout with the kit's cells kept as instances and the lane's GDS merged in
# The fakeram SRAMs have no layout and stay empty cells, black boxes at sign-off.

KLAYOUT ?= klayout
TOP_LYT := $(TOP_DIR)/klayout/asap7.lyt
TOP_KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(SCRIPTS_DIR)/klayout_tech.py $(TOP_LANE_LEF)
	$(PYTHON) $(SCRIPTS_DIR)/klayout_tech.py $< $@ $(TECH_LEF) $(SC_LEFS) $(TOP_SRAM_LEFS) $(TOP_LANE_LEF)

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def $(TOP_LYT) FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.def $(TOP_LYT) $(SCRIPTS_DIR)/top_stream_gds.py $(TOP_KIT_GDS) $(TOP_LANE_GDS)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	@echo "== txeq: GDS"
	timeout $(STAGE_TIMEOUT) $(KLAYOUT) -zz -r $(SCRIPTS_DIR)/top_stream_gds.py -rd design=txeq \
	  -rd def_file=$(TOP_DIR)/final.def -rd tech_file=$(TOP_LYT) -rd 'gds_files=$(TOP_KIT_GDS)' \
	  -rd 'block_files=$(TOP_LANE_GDS)' -rd 'allow_empty=fakeram.*' -rd out_file=$@ 2>&1 | tee $(TOP_LOGS)/14_gds.log

## Picture of the routed top

$(TOP_REPORTS)/routed.png: export IMAGE_LIMIT_BYTES := 200000
$(TOP_REPORTS)/routed.png: $(TOP_DIR)/final.odb $(SCRIPTS_DIR)/top_routed_picture.tcl
	QT_QPA_PLATFORM=offscreen $(call top_openroad,$(SCRIPTS_DIR)/top_routed_picture.tcl,15_picture)

## Views for the top's user: abstract, netlist, Liberty and parasitics of each corner, SDC of each mode

TOP_VIEWS := $(TOP_DIR)/views
TOP_CORNERS := SS TT FF
TOP_MODES := func shift
TOP_VIEW_FILES := $(TOP_VIEWS)/txeq.lef $(TOP_VIEWS)/txeq.v \
  $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/txeq_$(corner).lib $(TOP_VIEWS)/txeq_$(corner).spef) \
  $(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/txeq_$(mode).sdc)

$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(SCRIPTS_DIR)/load.tcl \
	  $(SCRIPTS_DIR)/views_timing.tcl $(SCRIPTS_DIR)/views_physical.tcl $(SCRIPTS_DIR)/top_views_sdc.tcl $(TOP_SETTINGS)

# Write each corner's Liberty in a session of its own, then the abstract, netlist and each mode's SDC
$(TOP_VIEW_FILES) &: $(TOP_DIR)/views.stamp
	@echo "== txeq: views"
	@mkdir -p $(TOP_VIEWS)
	CORNER=SS $(call top_openroad,$(SCRIPTS_DIR)/views_timing.tcl,16_views_SS)
	CORNER=TT $(call top_openroad,$(SCRIPTS_DIR)/views_timing.tcl,16_views_TT)
	CORNER=FF $(call top_openroad,$(SCRIPTS_DIR)/views_timing.tcl,16_views_FF)
	PHYSICAL_CELLS='$(TAP_CELL_NAME) $(TOP_FILL_CELLS)' $(call top_openroad,$(SCRIPTS_DIR)/views_physical.tcl,16_views_physical)
	MODE=func MODE_SDC=$(TOP_FUNC_SDC) $(call top_openroad,$(SCRIPTS_DIR)/top_views_sdc.tcl,16_views_func)
	MODE=shift MODE_SDC=$(TOP_SHIFT_SDC) $(call top_openroad,$(SCRIPTS_DIR)/top_views_sdc.tcl,16_views_shift)

## Bump feed points of the power grid for sign-off's drop analysis

$(TOP_REPORTS)/power_sources.toml: $(TOP_DIR)/final.odb $(SCRIPTS_DIR)/top_power_sources.py
	$(call top_python,$(SCRIPTS_DIR)/top_power_sources.py,17_power_sources)

# Keep the feed points beside the sign-off configuration that includes them
signoff/txeq.sources.toml: $(TOP_REPORTS)/power_sources.toml
	cmp -s $< $@ || cp $< $@

## Targets

.PHONY: top-synth top-floorplan top-pdn top-scan top-gpl top-rsz top-dpl top-placed top-report
.PHONY: top-place top-early top-clean
.PHONY: top-cts top-grt top-route top-route-report top-eco top-final top-gds top-image top-views top-power-sources top-route-all

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-scan: $(TOP_DIR)/scan.odb
top-gpl: $(TOP_DIR)/gpl.odb
top-rsz: $(TOP_DIR)/rsz.odb
top-dpl: $(TOP_DIR)/dpl.odb
top-placed: $(TOP_DIR)/placed.odb
top-report: $(TOP_REPORTS)/placed.txt
top-place: top-report
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/route.odb
top-route-report: $(TOP_REPORTS)/route_SS.txt
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-image: $(TOP_REPORTS)/routed.png
top-views: $(TOP_VIEW_FILES)
top-power-sources: signoff/txeq.sources.toml
top-route-all: top-gds top-views top-image top-power-sources top-route-report

top-early: $(TOP_DIR)/synth.v
	$(SIGNOFF) run signoff/txeq.toml --early $< --out build/flow_top/early

top-clean:
	rm -rf $(TOP_DIR)

# Run a script of your own with the top's settings, e.g. make top-run SCRIPT=build/flow_top/probe.tcl
.PHONY: top-run
top-run: $(TOP_DIR)/run.script
$(TOP_DIR)/run.script: FORCE
	$(OPENROAD) -no_init -exit -threads $(THREADS) $(SCRIPT)
