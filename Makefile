# Findlay-TXEQ build

.DEFAULT_GOAL := help

include flow/Makefile.mk

# Lane partition
include flow/lane.mk

# Top level
include flow/top.mk

# Floorplan and scan target checks
include flow/checks.mk
include flow/sims.mk
include flow/flat.mk

# Sign-off runs, the project's own figures and hand-off
include flow/signoff.mk

# Release 1.1 ECO
include flow/eco.mk

.PHONY: help
help:
	@echo "Lane partition txeq_lane (outputs in build/txeq_lane):"
	@echo "  make lane-synth       synthesis, netlist and cell report"
	@echo "  make lane-outline     derive the outline from the netlist into flow/txeq_lane/outline.tcl"
	@echo "  make lane-floorplan   outline, rows, tracks, pins and taps"
	@echo "  make lane-pdn         power grid"
	@echo "  make lane-scan        scan flop swap"
	@echo "  make lane-gpl         timing-driven global placement and chain stitching"
	@echo "  make lane-ci          through global placement, then the flow checks"
	@echo "  make lane-place       through timing repair at placement, checks and reports"
	@echo "  make lane-abstract    LEF and SS and FF Liberty views of the placed lane"
	@echo "  make lane-early       signoff --early on the placed lane"
	@echo "  make lane-clean       remove build/txeq_lane"

# Continuous integration
.PHONY: ci
ci:
	scripts/ci_steps.sh
