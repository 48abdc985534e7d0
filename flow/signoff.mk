# Sign-off of both levels and the project's own figures

SIGNOFF_STEPS_DIR ?= build/signoff_steps
LANE_SIGNOFF_DIR := build/signoff/txeq_lane
TOP_SIGNOFF_DIR := build/signoff/txeq
IDLE_DIR ?= build/idle
FIGURES_DIR ?= build/figures
SIGNOFF_BAD_DIR ?= build/signoff_bad
IDLE_BAD_CASES ?= tests/cases/idle_bad.txt
LEVEL_BAD_CASES ?= tests/cases/level_bad.txt

IDLE_RATIO := $(PYTHON) scripts/idle_ratio.py
# Name of the top's sign-off configuration that the level figures read
TOP_SIGNOFF_NAME ?= txeq
LEVEL_FIGURES := $(OPENROAD) -python -exit -threads 1 scripts/level_figures.py

.PHONY: signoff signoff-lane signoff-top idle-ratio idle-ratio-lane level-figures handoff signoff-bad
.PHONY: handoff-check handoff-bad integration-figures

## Whole runs of each level, into signoff's own folders

signoff-lane:
	$(SIGNOFF) run signoff/txeq_lane.toml -j $(THREADS)

signoff-top:
	$(SIGNOFF) run signoff/txeq.toml -j $(THREADS)

## Idle ratio: the power check again on the squelched run, beside each level's whole run
# The power check runs alone here, on the whole run's database and netlist, and only its power figures are read.

$(IDLE_DIR):
	@mkdir -p $@

idle-ratio: | $(IDLE_DIR)
	$(SIGNOFF) run signoff/txeq_lane.toml --only power -D power_run=idle -j $(THREADS) --out $(IDLE_DIR)/txeq_lane
	$(SIGNOFF) run signoff/txeq.toml --only power -D power_run=idle -j $(THREADS) --out $(IDLE_DIR)/txeq
	$(IDLE_RATIO) --lane-workload $(LANE_SIGNOFF_DIR) --lane-idle $(IDLE_DIR)/txeq_lane \
	  --top-workload $(TOP_SIGNOFF_DIR) --top-idle $(IDLE_DIR)/txeq --out $(IDLE_DIR) 2>&1 | tee $(IDLE_DIR)/idle_ratio.log

# The lane alone, while the top is not routed
idle-ratio-lane: | $(IDLE_DIR)
	$(SIGNOFF) run signoff/txeq_lane.toml --only power -D power_run=idle -j $(THREADS) --out $(IDLE_DIR)/txeq_lane
	$(IDLE_RATIO) --lane-workload $(LANE_SIGNOFF_DIR) --lane-idle $(IDLE_DIR)/txeq_lane --lane-only --out $(IDLE_DIR) \
	  2>&1 | tee $(IDLE_DIR)/idle_ratio_lane.log

## SLVT share, lane utilization, channels of the top and IR drop over both levels

$(FIGURES_DIR):
	@mkdir -p $@

level-figures: | $(FIGURES_DIR)
	$(LEVEL_FIGURES) --lane-report $(LANE_SIGNOFF_DIR)/report.json --top-report $(TOP_SIGNOFF_DIR)/report.json \
	  --lane-odb $(LANE_DIR)/final.odb --lane-start-odb $(LANE_DIR)/scan.odb --top-odb $(TOP_DIR)/final.odb \
	  --top-name $(TOP_SIGNOFF_NAME) --out $(FIGURES_DIR) 2>&1 | tee $(FIGURES_DIR)/level_figures.log

## Everything from a clean checkout, in order
# Every step runs even when an earlier one failed, and the target fails at the end if any did.
# A sign-off run passes as a step on SIGNOFF PASS or SIGNOFF OPEN, when every failure is on the pending list.

SIGNOFF_STEPS := lane-finish signoff-lane top-route-all signoff-top flat-timing idle-ratio level-figures \
  sim-scan-lane sim-scan-top sim-reset

signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR) && mkdir -p $(SIGNOFF_STEPS_DIR)
	@for step in $(SIGNOFF_STEPS); do \
	  echo "== signoff: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee $(SIGNOFF_STEPS_DIR)/$$step.log; then result=pass; else result=FAIL; fi; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_STEPS_DIR)/$$step.log | tail -n 1); \
	  [[ $$result == pass && $$verdict == "SIGNOFF OPEN"* ]] && result=open; \
	  last=$$(grep -v -e '^make' -e '^\s*$$' $(SIGNOFF_STEPS_DIR)/$$step.log | tail -n 1); \
	  [[ -n $$last ]] || last=$$(tail -n 1 $(SIGNOFF_STEPS_DIR)/$$step.log); \
	  printf '%-14s %-5s %5d s  %s\n' $$step $$result $$(( $$(date +%s) - start )) "$$(cut -c 1-100 <<< "$${verdict:-$$last}")" \
	    >> $(SIGNOFF_STEPS_DIR)/summary.txt; \
	done
	@echo "== signoff: summary, logs in $(SIGNOFF_STEPS_DIR)"
	@cat $(SIGNOFF_STEPS_DIR)/summary.txt
	@failed=$$(grep -c '^[^ ]* *FAIL ' $(SIGNOFF_STEPS_DIR)/summary.txt); \
	if [[ $$failed != 0 ]]; then echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; exit 1; fi; \
	echo "signoff: all $(words $(SIGNOFF_STEPS)) steps passed"

## Hand-off folder: both levels' views, their pin orders and a manifest

HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_BAD_DIR ?= build/handoff_bad
HANDOFF_BAD_CASES ?= tests/cases/handoff_bad.txt
# The release names its run in the manifest, e.g. make handoff RELEASE_RUN=release_1_0
RELEASE_RUN ?=
PIN_ORDER := $(OPENROAD) -python -exit -threads 1 scripts/pin_order.py
HANDOFF_CHECK := $(PYTHON) scripts/handoff_check.py --platform $(PLATFORM_DIR)

handoff: $(LANE_VIEW_FILES) $(LANE_DIR)/final.gds $(TOP_VIEW_FILES) $(TOP_DIR)/final.gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/txeq_lane $(HANDOFF_DIR)/txeq
	$(PIN_ORDER) $(LANE_DIR)/final.odb --out $(HANDOFF_DIR)/txeq_lane/txeq_lane_pins.txt
	$(PIN_ORDER) $(TOP_DIR)/final.odb --out $(HANDOFF_DIR)/txeq/txeq_pins.txt
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --run '$(RELEASE_RUN)' txeq_lane=$(LANE_DIR) txeq=$(TOP_DIR)

# Read each level's SDC views in a plain sta session from the hand-off folder alone
handoff-check:
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) --out $(HANDOFF_CHECK_DIR) 2>&1 | tee $(HANDOFF_CHECK_DIR).log

# Bad SDC views of the lane, each of which must fail the check with its own message
handoff-bad:
	rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	$(PYTHON) tests/cases/handoff_bad.py $(HANDOFF_BAD_CASES) $(HANDOFF_DIR) $(HANDOFF_BAD_DIR) \
	  --check '$(HANDOFF_CHECK)' 2>&1 | tee $(HANDOFF_BAD_DIR)/handoff_bad.log

## Pin tables and figures of the integration notes

FIGURES_RUN ?= $(RELEASE_RUN)
FIGURES_LANE_RUN ?= $(FIGURES_RUN)

integration-figures:
	$(PIN_ORDER) $(LANE_DIR)/final.odb --doc doc/integration.rst
	$(PIN_ORDER) $(TOP_DIR)/final.odb --doc doc/integration.rst
	$(PYTHON) scripts/integration_figures.py --flat $(FLAT_DIR) --idle $(IDLE_DIR) --top-workload $(TOP_SIGNOFF_DIR) \
	  --top-idle $(IDLE_DIR)/txeq --run '$(FIGURES_RUN)' --lane-run '$(FIGURES_LANE_RUN)' --doc doc/integration.rst

## Bad inputs of the idle ratio and the level figures, each of which must fail with its own message

# Run each case of a table, which gives its outcome and a line of its log: folder, command that reads $$folder, table
run_bad_cases = missed=0; while read -r name wanted expected; do \
    [[ -z $$name || $$name == [\#]* ]] && continue; \
    folder=$(1)$$name; log=$$folder.log; \
    if $(2) > $$log 2>&1; then status=pass; else status=fail; fi; \
    if [[ $$status == $$wanted ]] && grep -qF -- "$$expected" $$log; then echo "signoff-bad: $$name $$status as expected: $$expected"; \
    else echo "signoff-bad: $$name $$status, expected '$$expected'"; tail -n 5 $$log; missed=1; fi; \
  done < $(3); exit $$missed

signoff-bad:
	rm -rf $(SIGNOFF_BAD_DIR) && mkdir -p $(SIGNOFF_BAD_DIR)
	@echo "== idle ratio"
	$(PYTHON) tests/cases/idle_cases.py $(SIGNOFF_BAD_DIR)/idle
	@$(call run_bad_cases,$(SIGNOFF_BAD_DIR)/idle/,$(IDLE_RATIO) --lane-workload $$folder/lane_workload \
	  --lane-idle $$folder/lane_idle --top-workload $$folder/top_workload --top-idle $$folder/top_idle --out $$folder,$(IDLE_BAD_CASES))
	@echo "== level figures"
	$(OPENROAD) -python -exit -threads 1 tests/cases/level_cases.py $(SIGNOFF_BAD_DIR)/level
	@$(call run_bad_cases,$(SIGNOFF_BAD_DIR)/level/,$(LEVEL_FIGURES) --lane-report $$folder/lane_report.json \
	  --top-report $$folder/top_report.json --lane-odb $$folder/lane.odb --lane-start-odb $$folder/lane_scan.odb \
	  --top-odb $$folder/top.odb --out $$folder/out,$(LEVEL_BAD_CASES))
	@echo "signoff-bad: every case failed as expected, and the good case passed"
