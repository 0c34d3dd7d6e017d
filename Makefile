# MKE build

.DEFAULT_GOAL := help

include tools/flow.mk
include flow/slice.mk
-include flow/top.mk

.PHONY: help
help:
	@echo "make slice          synthesize, place and write the slice's views"
	@echo "make slice-early    early sign-off checks of the placed slice"
