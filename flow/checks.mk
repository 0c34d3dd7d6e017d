# Layout checks against the floorplan, scan and routing targets
# The checks read what the flow left and build nothing, so run the flow
# first (make slice, make top).

CHECKS_BUILD = build/checks
CHECK_OUT = $(CHECKS_BUILD)
CHECK_SCRIPT = flow/check_layout.tcl
CHECK_PENDING = signoff/pending

SLICE_LOGS = $(SLICE_BUILD)/logs/asap7/mke_slice/base
SLICE_FLOORPLAN_DB = $(SLICE_RESULTS)/2_floorplan.odb
SLICE_PLACED_DEF ?= $(SLICE_BUILD)/placed.def
SLICE_GRT_DB = $(SLICE_RESULTS)/5_1_grt.odb
SLICE_ROUTED_DB = $(SLICE_RESULTS)/6_final.odb
SLICE_ROUTED_DEF ?= $(SLICE_RESULTS)/6_final.def
SLICE_CONGESTION = $(SLICE_REPORTS)/congestion_post_recover_power.rpt
SLICE_DRC_REPORT = $(SLICE_REPORTS)/5_route_drc.rpt
SLICE_SPEF = $(SLICE_RESULTS)/6_final.spef
TOP_LOGS = $(TOP_BUILD)/logs/asap7/mke_top/base
TOP_FLOORPLAN_DB = $(TOP_BASE_RESULTS)/2_floorplan.odb
TOP_PLACED_DEF ?= $(TOP_BUILD)/placed.def
TOP_GRT_DB = $(TOP_BASE_RESULTS)/5_1_grt.odb
TOP_ROUTED_DB = $(TOP_RESULTS)/6_final.odb
TOP_CONGESTION = $(TOP_REPORTS)/congestion_post_recover_power.rpt
TOP_DRC_REPORT = $(TOP_CLOSE_REPORTS)/close_route_drc.rpt
TOP_SPEF = $(TOP_RESULTS)/6_final.spef

# Make variable prefix of a level
level_prefix = $(if $(filter mke_top,$(1)),TOP,SLICE)

# $(call check_layout,ORFS,LEVEL,STAGE,INPUT,LOG NAME) runs the check on one
# layout, with logs and reports under the checks folder.
check_layout = { test -f $(4) || { echo "check: no layout $(4), run the flow first"; false; }; } && \
  $(1) LOG_DIR=$(abspath $(CHECK_OUT))/$(2) REPORTS_DIR=$(abspath $(CHECK_OUT))/$(2) \
    OBJECTS_DIR=$(abspath $(CHECK_OUT))/$(2) \
    MKE_CHECK_TARGETS=$(abspath flow/$(2)/check_targets.tcl) MKE_CHECK_STAGE=$(3) \
    MKE_CHECK_INPUT=$(abspath $(4)) MKE_CHECK_DIR=$(abspath $(CHECK_OUT))/$(2) \
    MKE_CHECK_LOGS=$(abspath $($(call level_prefix,$(2))_LOGS)) \
    MKE_CHECK_CONGESTION=$(abspath $($(call level_prefix,$(2))_CONGESTION)) \
    MKE_CHECK_DRC=$(abspath $($(call level_prefix,$(2))_DRC_REPORT)) \
    MKE_CHECK_SPEF=$(abspath $($(call level_prefix,$(2))_SPEF)) \
    MKE_CHECK_PENDING=$(abspath $(CHECK_PENDING)) \
    RUN_LOG_NAME_STEM=$(5) run RUN_SCRIPT=$(abspath $(CHECK_SCRIPT))

# Check one level at the floorplan and after placement
# Both stages run, and the target fails if either fails.
level_check = start=$$(date +%s); status=0; \
  { $(call check_layout,$(1),$(2),floorplan,$(3),check_floorplan); } || status=1; \
  { $(call check_layout,$(1),$(2),placed,$(4),check_placed); } || status=1; \
  echo "check: $(2) took $$(( $$(date +%s) - start )) s"; exit $$status

# Check one level after global and after detailed routing
routed_check = start=$$(date +%s); status=0; \
  { $(call check_layout,$(1),$(2),grt,$(3),check_grt); } || status=1; \
  { $(call check_layout,$(1),$(2),routed,$(4),check_routed); } || status=1; \
  echo "check: $(2) routed took $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: slice-check top-check slice-check-routed top-check-routed checks-selftest

slice-check:
	@$(call level_check,$(SLICE_ORFS),mke_slice,$(SLICE_FLOORPLAN_DB),$(SLICE_PLACED_DEF))

top-check:
	@$(call level_check,$(TOP_ORFS),mke_top,$(TOP_FLOORPLAN_DB),$(TOP_PLACED_DEF))

slice-check-routed:
	@$(call routed_check,$(SLICE_ORFS),mke_slice,$(SLICE_GRT_DB),$(SLICE_ROUTED_DB))

top-check-routed:
	@$(call routed_check,$(TOP_ORFS),mke_top,$(TOP_GRT_DB),$(TOP_ROUTED_DB))

# Self-tests of the check
# Each case plants one fault in a copy of the placed slice, or of the routed
# one where its folder names the stage, or of the placed top where it names
# that level, and must make the check fail with its expected line. The clean
# copy must not print that same line: a clean copy that already fails the
# same check with another figure still shows that the plant changed the
# verdict.
CHECK_CASES = $(sort $(dir $(wildcard tests/cases/check_layout/*/plant.tcl)))
SELFTEST_BUILD = $(CHECKS_BUILD)/selftest
SELFTEST_TOP = $(if $(shell grep -lx mke_top tests/cases/check_layout/*/level 2>/dev/null),yes)

# Read no pending list, so that a listed miss never hides a planted fault,
# and keep the summaries apart from those of the real layouts
checks-selftest: CHECK_PENDING = /dev/null
checks-selftest: CHECK_OUT = $(SELFTEST_BUILD)

# $(call selftest_plant,ORFS) plants case $$name into a copy of $$clean, and
# $(call selftest_check,ORFS,LEVEL) checks $$input at $$stage as $$stem.
selftest_plant = $(1) LOG_DIR=$(abspath $(SELFTEST_BUILD)) REPORTS_DIR=$(abspath $(SELFTEST_BUILD)) \
  OBJECTS_DIR=$(abspath $(SELFTEST_BUILD)) MKE_PLANT_INPUT=$$clean \
  MKE_PLANT_OUTPUT=$(abspath $(SELFTEST_BUILD))/$$name.def RUN_LOG_NAME_STEM=plant_$$name \
  run RUN_SCRIPT=$(CURDIR)/$${case}plant.tcl
selftest_check = $(call check_layout,$(1),$(2),$$stage,$$input,$$stem)

checks-selftest:
	@test -f $(SLICE_PLACED_DEF) || { echo "selftest: no layout $(SLICE_PLACED_DEF), run the flow first"; exit 1; }
	@test -f $(SLICE_ROUTED_DEF) || { echo "selftest: no layout $(SLICE_ROUTED_DEF), route the slice first"; exit 1; }
	@test -z "$(SELFTEST_TOP)" -o -f $(TOP_PLACED_DEF) || { echo "selftest: no layout $(TOP_PLACED_DEF), place the top first"; exit 1; }
	@mkdir -p $(SELFTEST_BUILD)
	@cp $(SLICE_PLACED_DEF) $(SELFTEST_BUILD)/mke_slice_clean_placed.def
	@cp $(SLICE_ROUTED_DEF) $(SELFTEST_BUILD)/mke_slice_clean_routed.def
	@if [ -n "$(SELFTEST_TOP)" ]; then cp $(TOP_PLACED_DEF) $(SELFTEST_BUILD)/mke_top_clean_placed.def; fi
	@for copy in mke_slice:placed mke_slice:routed $(if $(SELFTEST_TOP),mke_top:placed); do \
	  level=$${copy%%:*}; stage=$${copy##*:}; \
	  input=$(SELFTEST_BUILD)/$${level}_clean_$$stage.def; stem=selftest_$${level}_clean_$$stage; \
	  echo "selftest: checking the clean $$stage copy of $$level"; \
	  if [ $$level = mke_top ]; then $(call selftest_check,$(TOP_ORFS),mke_top); \
	  else $(call selftest_check,$(SLICE_ORFS),mke_slice); fi > $(SELFTEST_BUILD)/$${level}_clean_$$stage.log 2>&1; \
	  grep -E "^check: (FAIL|$$level $$stage)" $(SELFTEST_BUILD)/$${level}_clean_$$stage.log || true; \
	done
	@start=$$(date +%s); passed=0; failed=0; \
	for case in $(CHECK_CASES); do \
	  name=$$(basename $$case); \
	  expect=$$(cat $$case/expect); \
	  stage=$$(cat $$case/stage 2>/dev/null || echo placed); \
	  level=$$(cat $$case/level 2>/dev/null || echo mke_slice); \
	  clean=$(abspath $(SELFTEST_BUILD))/$${level}_clean_$$stage.def; \
	  input=$(SELFTEST_BUILD)/$$name.def; stem=selftest_$$name; \
	  echo "selftest: $$name on the $$stage $$level"; \
	  if [ $$level = mke_top ]; then $(call selftest_plant,$(TOP_ORFS)); \
	  else $(call selftest_plant,$(SLICE_ORFS)); fi > $(SELFTEST_BUILD)/plant_$$name.out 2>&1 \
	    || { echo "selftest: FAIL $$name, the fault could not be planted"; failed=$$((failed + 1)); continue; }; \
	  grep '^plant:' $(SELFTEST_BUILD)/plant_$$name.out; \
	  grep "^check: FAIL .*$$expect" $(SELFTEST_BUILD)/$${level}_clean_$$stage.log > $(SELFTEST_BUILD)/$$name.clean || true; \
	  if { if [ $$level = mke_top ]; then $(call selftest_check,$(TOP_ORFS),mke_top); \
	       else $(call selftest_check,$(SLICE_ORFS),mke_slice); fi; } > $(SELFTEST_BUILD)/$$name.log 2>&1; then \
	    echo "selftest: FAIL $$name, the check passed"; failed=$$((failed + 1)); \
	  elif ! grep -q "^check: FAIL .*$$expect" $(SELFTEST_BUILD)/$$name.log; then \
	    echo "selftest: FAIL $$name, no failure matches '$$expect'"; failed=$$((failed + 1)); \
	  elif ! grep "^check: FAIL .*$$expect" $(SELFTEST_BUILD)/$$name.log | grep -qvxF -f $(SELFTEST_BUILD)/$$name.clean; then \
	    echo "selftest: FAIL $$name, the clean copy fails the same way"; failed=$$((failed + 1)); \
	  else \
	    grep "^check: FAIL .*$$expect" $(SELFTEST_BUILD)/$$name.log | grep -vxF -f $(SELFTEST_BUILD)/$$name.clean | head -1; \
	    if [ -s $(SELFTEST_BUILD)/$$name.clean ]; then \
	      echo "selftest: the clean copy gives $$(head -1 $(SELFTEST_BUILD)/$$name.clean | cut -c1-160)"; \
	    fi; \
	    echo "selftest: PASS $$name"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "selftest: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$passed -gt 0
