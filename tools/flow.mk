# Tools of the flow

GATESYN ?= $(shell command -v gatesyn)
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# Layout flow
# ORFS runs on laypnr. The platform sets DONT_USE_CELLS itself, so the list
# is given on the command line: DFFHQx4 has no scan twin, and the scan
# flops must stay free for sizing.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' PNR_CLOSE_REACHABLE=1

# Synthesis
# $(call synthesize,DESIGN,OUTPUT,RTL,SDC,VT,SRAMS,DONT_TOUCH) runs the
# synthesis script on the slow corner.
synthesize = mkdir -p $(dir $(2)) && \
  DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUTPUT=$(2) \
  SYNTH_RTL='$(3)' SYNTH_SDC=$(4) SYNTH_VT='$(5)' SYNTH_MACROS='$(6)' \
  SYNTH_DONT_TOUCH='$(7)' SYNTH_THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl > $(dir $(2))synth.log 2>&1 || \
  { tail -30 $(dir $(2))synth.log; exit 1; }; \
  grep '^synth:' $(dir $(2))synth.log

SYNTH_SCRIPT_FILES = tools/synth.tcl tools/flow.mk
