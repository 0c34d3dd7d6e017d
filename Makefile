# MKE build

.DEFAULT_GOAL := help

include tools/flow.mk
include flow/slice.mk
include flow/top.mk
-include flow/checks.mk
-include tools/equiv.mk
-include tools/scan_sim.mk
-include tools/reset_sim.mk
-include flow/timing.mk
-include flow/eco.mk

.PHONY: help
help:
	@echo "make slice          the slice to GDS and its views"
	@echo "make slice-early    early sign-off checks of the placed slice"
	@echo "make top            the top to GDS on the slice's views"
	@echo "make signoff        both levels to GDS, the sign-off command and the own checks"
	@echo "make handoff        the top's GDS, LEF, Liberty, netlist, SPEF and SDC"
	@echo "make ci             the checks that run on every change"

# Sign-off of both levels
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Checks of every change
.PHONY: ci
ci:
	scripts/ci.sh
