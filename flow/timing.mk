# Flat timing across the hierarchy and the timing targets
# Each session times one mode at one corner in the router's timer, from the
# routed netlists and their extracted parasitics, with clocks propagated.

TIMING_BUILD = build/timing
TIMING_SCRIPTS = flow/timing
TIMING_TARGETS ?= $(TIMING_SCRIPTS)/targets.tcl
TIMING_THREADS ?= 2

# Libraries of each corner
# SS serves setup and FF hold, and TT is timed for both. The SRAMs have one
# typical view for every corner.
TIMING_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TIMING_VT = RVT LVT SLVT
TIMING_CELL_LIBS = AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz \
  OA_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib SIMPLE_VT_CORNER_nldm_211120.lib.gz
timing_libs = $(foreach vt,$(TIMING_VT),$(foreach lib,$(TIMING_CELL_LIBS), \
    $(TIMING_LIB_DIR)/asap7sc7p5t_$(subst CORNER,$(1),$(subst VT,$(vt),$(lib))))) \
  $(foreach sram,$(sort $(SLICE_SRAMS) $(TOP_SRAMS)),$(TIMING_LIB_DIR)/$(sram).lib)
TIMING_LIBS_ss = $(strip $(call timing_libs,SS))
TIMING_LIBS_tt = $(strip $(call timing_libs,TT))
TIMING_LIBS_ff = $(strip $(call timing_libs,FF))

# Routed slice
TIMING_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TIMING_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
TIMING_SLICE_COPIES = $(foreach copy,0 1 2 3,g_slice[$(copy)].u_slice)
TIMING_COPY_SPEFS ?= $(foreach copy,$(TIMING_SLICE_COPIES),$(copy)=$(TIMING_SLICE_SPEF))

# Top
# The routed top is the default. An earlier stage (TIMING_TOP_STAGE=4_cts,
# say) is timed with parasitics estimated from its placement, as a trial.
TIMING_TOP_STAGE ?= 6_final
ifeq ($(TIMING_TOP_STAGE),6_final)
TIMING_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TIMING_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
else
TIMING_TOP_DB ?= $(TOP_BASE_RESULTS)/$(TIMING_TOP_STAGE).odb
TIMING_TOP_NETLIST ?= $(TIMING_BUILD)/top_$(TIMING_TOP_STAGE).v
TIMING_TOP_SPEF ?= $(TIMING_BUILD)/top_$(TIMING_TOP_STAGE).spef
endif
TIMING_TOP_ROUTE_DB ?= $(TOP_BASE_RESULTS)/5_1_grt.odb

# Settings that every session shares
TIMING_PENDING ?= $(abspath signoff/pending)
TIMING_ENV = TIMING_TIMER=$(LAYPNR) TIMING_THREADS=$(TIMING_THREADS) TIMING_PENDING=$(TIMING_PENDING) \
  TIMING_TARGETS=$(abspath $(TIMING_TARGETS)) PLATFORM_DIR=$(PLATFORM_DIR)

# $(call slice_session,MODE,CORNER,OUTPUT) times the slice alone.
slice_session = $(TIMING_ENV) TIMING_LEVEL=slice TIMING_MODE=$(1) TIMING_CORNER=$(2) \
  TIMING_FIGURES=targets TIMING_LIBS="$(TIMING_LIBS_$(2))" TIMING_TOP=mke_slice \
  TIMING_NETLISTS="$(TIMING_SLICE_NETLIST)" TIMING_SPEFS="=$(TIMING_SLICE_SPEF)" \
  TIMING_SDC=$(SLICE_SDC) $(TIMING_SCRIPTS)/session.sh $(TIMING_SCRIPTS)/slice.tcl $(3)

# $(call flat_session,MODE,CORNER,FIGURES,OUTPUT) times the top with each
# slice copy's netlist under its instance and its parasitics read there.
flat_session = $(TIMING_ENV) TIMING_LEVEL=flat TIMING_MODE=$(1) TIMING_CORNER=$(2) \
  TIMING_FIGURES=$(3) TIMING_LIBS="$(TIMING_LIBS_$(2))" TIMING_TOP=mke_top TIMING_BLOCK=mke_slice \
  TIMING_NETLISTS="$(TIMING_TOP_NETLIST) $(TIMING_SLICE_NETLIST)" \
  TIMING_SPEFS='=$(TIMING_TOP_SPEF) $(TIMING_COPY_SPEFS)' \
  TIMING_SDC=$(TOP_SDC) $(TIMING_SCRIPTS)/session.sh $(TIMING_SCRIPTS)/flat.tcl $(4)

# $(call layer_session,OUTPUT) measures the link nets' routing layers.
layer_session = $(TIMING_ENV) TIMING_LEVEL=top TIMING_MODE=route TIMING_CORNER=ss \
  TIMING_LIBS="$(TIMING_LIBS_ss)" TIMING_ROUTE_DB=$(TIMING_TOP_ROUTE_DB) \
  $(TIMING_SCRIPTS)/session.sh $(TIMING_SCRIPTS)/link_layers.tcl $(1)

TIMING_SUMMARY = tclsh $(TIMING_SCRIPTS)/summary.tcl

.PHONY: flat-timing timing-targets timing-selftest timing-top-stage timing-case

# Netlist and placement parasitics of an unrouted top
timing-top-stage:
ifneq ($(TIMING_TOP_STAGE),6_final)
	@test -f $(TIMING_TOP_DB) || { echo "timing: no layout $(TIMING_TOP_DB)"; exit 1; }
	@mkdir -p $(TIMING_BUILD)
	$(TIMING_ENV) TIMING_LIBS="$(TIMING_LIBS_ss)" TIMING_STAGE_DB=$(TIMING_TOP_DB) \
	  TIMING_STAGE_NETLIST=$(TIMING_TOP_NETLIST) TIMING_STAGE_SPEF=$(TIMING_TOP_SPEF) \
	  $(LAYPNR) -threads $(TIMING_THREADS) -exit -no_splash $(TIMING_SCRIPTS)/export_stage.tcl \
	  > $(TIMING_BUILD)/top_$(TIMING_TOP_STAGE).log 2>&1 || { tail -8 $(TIMING_BUILD)/top_$(TIMING_TOP_STAGE).log; exit 1; }
	@grep '^timing:' $(TIMING_BUILD)/top_$(TIMING_TOP_STAGE).log
endif

# Flat timing in both modes at every corner
flat-timing: timing-top-stage
	@start=$$(date +%s); status=0; sessions=; \
	for mode in func shift; do for corner in ss tt ff; do \
	  out=$(TIMING_BUILD)/flat/$$mode-$$corner; sessions="$$sessions $$out"; \
	  if [ $$corner = ss ]; then \
	    $(call flat_session,$$mode,ss,flat,$$out) || status=1; \
	  elif [ $$corner = tt ]; then \
	    $(call flat_session,$$mode,tt,flat,$$out) || status=1; \
	  else \
	    $(call flat_session,$$mode,ff,flat,$$out) || status=1; \
	  fi; \
	done; done; \
	$(TIMING_SUMMARY) "Flat timing of mke_top with four mke_slice copies" \
	  $(TIMING_BUILD)/flat_summary.txt $$sessions || status=1; \
	echo "timing: flat timing took $$(( $$(date +%s) - start )) s"; exit $$status

# Clock, latency, link and review-run targets at both levels
timing-targets: timing-top-stage
	@start=$$(date +%s); status=0; sessions=; \
	for mode in func shift; do \
	  out=$(TIMING_BUILD)/slice/$$mode-ss; sessions="$$sessions $$out"; \
	  $(call slice_session,$$mode,ss,$$out) || status=1; \
	  out=$(TIMING_BUILD)/slice/$$mode-ff; sessions="$$sessions $$out"; \
	  $(call slice_session,$$mode,ff,$$out) || status=1; \
	done; \
	out=$(TIMING_BUILD)/targets/func-ss; sessions="$$sessions $$out"; \
	$(call flat_session,func,ss,targets,$$out) || status=1; \
	out=$(TIMING_BUILD)/targets/func-ff; sessions="$$sessions $$out"; \
	$(call flat_session,func,ff,targets,$$out) || status=1; \
	out=$(TIMING_BUILD)/targets/route; sessions="$$sessions $$out"; \
	$(call layer_session,$$out) || status=1; \
	$(TIMING_SUMMARY) "Timing targets of mke_slice and mke_top" \
	  $(TIMING_BUILD)/targets_summary.txt $$sessions || status=1; \
	echo "timing: timing targets took $$(( $$(date +%s) - start )) s"; exit $$status

# Self-tests of the timing checks
# Each case plants one fault in a copy of an input, or tightens a target,
# and must make its session fail with the expected line, which the clean
# session must not give.
TIMING_CASES = $(sort $(dir $(wildcard tests/cases/timing/*/plant.sh)))
TIMING_SELFTEST = $(TIMING_BUILD)/selftest
TIMING_CASE_LEVEL ?= slice
TIMING_CASE_OUT ?= $(TIMING_SELFTEST)/case

# One session of a case, with the inputs that its plant gave
timing-case:
ifeq ($(TIMING_CASE_LEVEL),flat)
	@$(call flat_session,func,ss,flat,$(TIMING_CASE_OUT))
else
	@$(call slice_session,func,ss,$(TIMING_CASE_OUT))
endif

timing-selftest: timing-top-stage
	@start=$$(date +%s); passed=0; failed=0; rm -rf $(TIMING_SELFTEST); mkdir -p $(TIMING_SELFTEST); \
	for level in slice flat; do \
	  echo "selftest: timing the clean $$level"; \
	  $(MAKE) --no-print-directory timing-case TIMING_CASE_LEVEL=$$level TIMING_PENDING=/dev/null \
	    TIMING_CASE_OUT=$(TIMING_SELFTEST)/clean_$$level > $(TIMING_SELFTEST)/clean_$$level.log 2>&1; \
	  grep 'all figures met\|figures missed' $(TIMING_SELFTEST)/clean_$$level.log || true; \
	done; \
	for case in $(TIMING_CASES); do \
	  name=$$(basename $$case); level=$$(cat $$case/level); expect=$$(cat $$case/expect); \
	  work=$(TIMING_SELFTEST)/$$name; mkdir -p $$work; \
	  echo "selftest: $$name"; \
	  if ! CASE_DIR=$$work SLICE_NETLIST=$(TIMING_SLICE_NETLIST) SLICE_SPEF=$(TIMING_SLICE_SPEF) \
	      SLICE_SDC=$(SLICE_SDC) TARGETS=$(TIMING_TARGETS) COPIES='$(TIMING_SLICE_COPIES)' \
	      bash $${case}plant.sh > $$work/overrides; then \
	    echo "selftest: FAIL $$name, the fault could not be planted"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sed 's/^/selftest: planted /' $$work/overrides; \
	  if tr '\n' '\0' < $$work/overrides | xargs -0 $(MAKE) --no-print-directory timing-case TIMING_PENDING=/dev/null \
	      TIMING_CASE_LEVEL=$$level TIMING_CASE_OUT=$$work/session > $$work.log 2>&1; then \
	    echo "selftest: FAIL $$name, the check passed"; failed=$$((failed + 1)); \
	  elif ! grep -q "^timing: FAIL .*$$expect" $$work.log; then \
	    echo "selftest: FAIL $$name, no failure matches '$$expect'"; tail -3 $$work.log; failed=$$((failed + 1)); \
	  elif grep -q "^timing: FAIL .*$$expect" $(TIMING_SELFTEST)/clean_$$level.log; then \
	    echo "selftest: FAIL $$name, the clean $$level fails the same way"; failed=$$((failed + 1)); \
	  else \
	    grep "^timing: FAIL .*$$expect" $$work.log | head -1; \
	    echo "selftest: PASS $$name"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "selftest: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$passed -gt 0
