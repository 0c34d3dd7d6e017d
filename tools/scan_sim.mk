# Scan shift simulation of the routed netlists (Poppy)
# The bench runs on the gate netlist with the kit's cell models, in four
# states and without timing. The slices' routed netlist stands in for each
# slice of the top. The targets read what the flow left and build nothing,
# so run the flow first.

POPPY ?= $(shell command -v poppy)
SCAN_BUILD = build/scan
SCAN_THREADS ?= 2
SCAN_TIMEOUT_S ?= 1800
SCAN_SEED ?= 1
SCAN_MARGIN = 64
SCAN_CELLS = $(SCAN_BUILD)/cells/asap7_cells.v
SCAN_SRAM_MODELS = $(sort $(wildcard rtl/models/*.sv))
SCAN_BENCH = tests/scan/scan_chain_check.sv tests/scan/scan_tb.sv
SCAN_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) \
  --build-threads $(SCAN_THREADS) --seed $(SCAN_SEED)
SLICE_SCAN_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SCAN_PLACED = $(SCAN_BUILD)/mke_top_placed.v

# Cell models in every threshold flavor
$(SCAN_CELLS): tests/scan/cell_models.py
	@mkdir -p $(dir $@)
	@python3 tests/scan/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# Top netlist from the placed layout, for runs before the top is routed
# (make top-scan-sim TOP_SCAN_NETLIST=build/scan/mke_top_placed.v)
$(TOP_SCAN_PLACED): $(TOP_BASE_RESULTS)/3_place.odb tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	@SCAN_DB=$< SCAN_NETLIST=$@ $(LAYPNR) -exit -no_splash -threads $(SCAN_THREADS) \
	  tests/scan/write_netlist.tcl > $(SCAN_BUILD)/mke_top_placed.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/mke_top_placed.log; exit 1; }
	@grep '^scan netlist:' $(SCAN_BUILD)/mke_top_placed.log

# $(call scan_run,FOLDER,TOP,NETLISTS,DEFINES) counts the scan flops of the
# netlists, the top's first, and runs the bench on them into FOLDER/sim.log.
# It leaves the simulator's exit code in the shell variable status.
scan_run = for netlist in $(3); do \
    test -f $$netlist || { echo "scan: no netlist $$netlist, run the flow first"; exit 1; }; \
  done; \
  rm -rf $(1) && mkdir -p $(1); \
  python3 tests/scan/scan_flops.py --top $(2) --output $(1)/flops $(3) || exit 1; \
  flops=$$(cat $(1)/flops); \
  printf '%s\n' $(SCAN_CELLS) $(SCAN_SRAM_MODELS) $(3) $(SCAN_BENCH) > $(1)/files.f; \
  echo "scan: simulating $(2) from $(firstword $(3)), at most $(SCAN_TIMEOUT_S) s"; \
  start=$$(date +%s); \
  timeout $(SCAN_TIMEOUT_S) $(POPPY) sim -f $(1)/files.f --top scan_tb $(SCAN_OPTIONS) $(4) \
    +scan_flops=$$flops +scan_limit=$$((flops + $(SCAN_MARGIN))) +scan_margin=$(SCAN_MARGIN) \
    +scan_seed=$(SCAN_SEED) > $(1)/sim.log 2>&1; \
  status=$$?; \
  grep -E '^scan: (chain +[0-9]+ (PASS|FAIL)|[0-9]+ flops|PASS|FAIL)' $(1)/sim.log; \
  echo "scan: $(2) simulated in $$(( $$(date +%s) - start )) s, log $(1)/sim.log"

# $(call scan_verdict,FOLDER) fails on a time-out, a crash, a FAIL or a
# missing PASS line.
scan_verdict = if [ $$status -eq 124 ]; then \
    echo "scan: FAIL, time-out after $(SCAN_TIMEOUT_S) s"; exit 1; \
  elif [ $$status -ne 0 ]; then \
    tail -20 $(1)/sim.log; echo "scan: FAIL, the simulator ended with $$status"; exit 1; \
  elif grep -q '^scan: FAIL' $(1)/sim.log || ! grep -q '^scan: PASS' $(1)/sim.log; then \
    echo "scan: FAIL, see $(1)/sim.log"; exit 1; \
  fi

.PHONY: slice-scan-sim top-scan-sim scan-sim-selftest

slice-scan-sim: $(SCAN_CELLS)
	@$(call scan_run,$(SCAN_BUILD)/mke_slice,mke_slice,$(SLICE_SCAN_NETLIST),); \
	$(call scan_verdict,$(SCAN_BUILD)/mke_slice)

top-scan-sim: $(SCAN_CELLS) $(filter $(TOP_SCAN_PLACED),$(TOP_SCAN_NETLIST))
	@$(call scan_run,$(SCAN_BUILD)/mke_top,mke_top,$(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST),-DSCAN_TOP); \
	$(call scan_verdict,$(SCAN_BUILD)/mke_top)

# Self-test on broken copies of the slice
# Chain 2 loses its first flop's scan input once to a tie and once to the
# input of chain 1. The bench must fail that chain alone, the second time by
# its data, since the walking one still arrives on time.
SCAN_SELFTEST = $(SCAN_BUILD)/selftest
SCAN_BROKEN_CHAIN = 2
SCAN_WRONG_CHAIN = 1

# $(call scan_input_net,CHAIN) is the net that the input buffer of a chain drives.
scan_input_net = $$(grep -A1 -F '.A(scan_in[$(1)]),' $(SLICE_SCAN_NETLIST) \
  | sed -n 's/.*\.Y(\(.*\)));.*/\1/p' | sed 's/[][\.*^$$/]/\\&/g')

# $(call scan_break,CASE,NEW NET) writes the broken copy and checks that
# exactly one scan input changed.
scan_break = mkdir -p $(SCAN_SELFTEST)/netlists; \
  broken=$(SCAN_SELFTEST)/netlists/mke_slice_$(1).v; \
  net=$(call scan_input_net,$(SCAN_BROKEN_CHAIN)); \
  test -n "$$net" || { echo "scan: FAIL, no input buffer of chain $(SCAN_BROKEN_CHAIN)"; exit 1; }; \
  sed "s/\.SI($$net)/.SI($(2))/" $(SLICE_SCAN_NETLIST) > $$broken; \
  changed=$$(diff $(SLICE_SCAN_NETLIST) $$broken | grep -c '^>'); \
  test "$$changed" -eq 1 || { echo "scan: FAIL, $$changed lines changed in $$broken"; exit 1; }; \
  echo "scan: $(1): the first scan input of chain $(SCAN_BROKEN_CHAIN) now reads $(2)"

# $(call scan_expect_break,CASE) passes only if the run ended, chain 2
# failed, the other three passed and the bench closed with FAIL.
scan_expect_break = log=$(SCAN_SELFTEST)/$(1)/sim.log; \
  if [ $$status -ne 0 ]; then \
    tail -20 $$log; echo "scan: selftest $(1) FAIL, the simulator ended with $$status"; exit 1; \
  fi; \
  grep -qE '^scan: chain +$(SCAN_BROKEN_CHAIN) FAIL' $$log \
    && [ $$(grep -cE '^scan: chain +[0-9]+ PASS' $$log) -eq 3 ] \
    && grep -q '^scan: FAIL' $$log && ! grep -q '^scan: PASS' $$log \
    || { echo "scan: selftest $(1) FAIL, the bench did not fail chain $(SCAN_BROKEN_CHAIN) alone"; exit 1; }; \
  echo "scan: selftest $(1) PASS, chain $(SCAN_BROKEN_CHAIN) reported failing"

scan-sim-selftest: $(SCAN_CELLS)
	@test -f $(SLICE_SCAN_NETLIST) || { echo "scan: no netlist $(SLICE_SCAN_NETLIST), run the flow first"; exit 1; }; \
	$(call scan_break,tied,1'b0); \
	$(call scan_run,$(SCAN_SELFTEST)/tied,mke_slice,$(SCAN_SELFTEST)/netlists/mke_slice_tied.v,); \
	$(call scan_expect_break,tied); \
	wrong=$(call scan_input_net,$(SCAN_WRONG_CHAIN)); \
	test -n "$$wrong" || { echo "scan: FAIL, no input buffer of chain $(SCAN_WRONG_CHAIN)"; exit 1; }; \
	$(call scan_break,swapped,$$wrong); \
	$(call scan_run,$(SCAN_SELFTEST)/swapped,mke_slice,$(SCAN_SELFTEST)/netlists/mke_slice_swapped.v,); \
	$(call scan_expect_break,swapped); \
	echo "scan: selftest PASS"
