# MKE build

.DEFAULT_GOAL := help

include tools/flow.mk
include flow/slice.mk
include flow/top.mk
-include flow/checks.mk
-include tools/equiv.mk
-include tools/reset_sim.mk
-include tools/scan_sim.mk
-include flow/timing.mk

.PHONY: help
help:
	@echo "make slice          synthesize, place and write the slice's views"
	@echo "make slice-early    early sign-off checks of the placed slice"
	@echo "make top            synthesize and place the top on the slice's views"
	@echo "make ci             the checks that run on every change"

# Checks of every change
.PHONY: ci
ci:
	scripts/ci.sh
