# Four-state reset simulation of the RTL (Poppy)
# The top runs with its slices as RTL and the project's SRAM models, from
# every register unknown. Both resets are held for their minimum lengths, and
# the bench then samples the control outputs in every cycle, idle and with
# traffic.

POPPY ?= $(shell command -v poppy)
RESET_SIM_BUILD = build/reset_sim
RESET_SIM_THREADS ?= 2
RESET_SIM_TIMEOUT_S ?= 600
RESET_SIM_SEED ?= 1
RESET_SIM_RTL = rtl/mke_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/models/*.sv)) \
  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
RESET_SIM_BENCH = tb/mke_model.sv tb/mke_stimulus.sv tests/reset_x/reset_x_tb.sv
RESET_SIM_OPTIONS = --timescale 1ns/1ps --threads $(RESET_SIM_THREADS) \
  --build-threads $(RESET_SIM_THREADS) --seed $(RESET_SIM_SEED)

# $(call reset_sim_run,FOLDER,RTL) runs the bench, with the kit's cell models
# for the clock gate that the RTL instantiates, on the RTL files into
# FOLDER/sim.log and leaves the simulator's exit code in the shell variable status.
reset_sim_run = rm -rf $(1)/sim.log $(1)/files.f && mkdir -p $(1); \
  printf '%s\n' $(SCAN_CELLS) $(2) $(RESET_SIM_BENCH) > $(1)/files.f; \
  echo "reset-sim: simulating mke_top from $(firstword $(2)), at most $(RESET_SIM_TIMEOUT_S) s"; \
  start=$$(date +%s%N); \
  timeout $(RESET_SIM_TIMEOUT_S) $(POPPY) sim -f $(1)/files.f --top reset_x_tb $(RESET_SIM_OPTIONS) \
    > $(1)/sim.log 2>&1; \
  status=$$?; \
  grep -E '^reset_x: ' $(1)/sim.log | grep -v ': read '; \
  echo "reset-sim: simulated in $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status, log $(1)/sim.log"

# $(call reset_sim_verdict,FOLDER) fails on a time-out, a crash, a FAIL or a
# missing PASS line.
reset_sim_verdict = if [ $$status -eq 124 ]; then \
    echo "reset-sim: FAIL, time-out after $(RESET_SIM_TIMEOUT_S) s"; exit 1; \
  elif [ $$status -ne 0 ]; then \
    tail -20 $(1)/sim.log; echo "reset-sim: FAIL, the simulator ended with $$status"; exit 1; \
  elif grep -q '^reset_x: FAIL' $(1)/sim.log || ! grep -q '^reset_x: PASS$$' $(1)/sim.log; then \
    echo "reset-sim: FAIL, see $(1)/sim.log"; exit 1; \
  fi; \
  echo "reset-sim: PASS"

.PHONY: reset-sim reset-sim-selftest

reset-sim: $(SCAN_CELLS)
	@$(call reset_sim_run,$(RESET_SIM_BUILD)/rtl,$(RESET_SIM_RTL)); \
	$(call reset_sim_verdict,$(RESET_SIM_BUILD)/rtl)

# Self-test on a copy of the RTL whose loader lost the reset of its beat
# buffer count. The registered ingress_tready then stays unknown after the
# reset, and the bench must report FAIL and name that output.
RESET_SIM_SELFTEST = $(RESET_SIM_BUILD)/selftest
RESET_SIM_FAULT_FILE = rtl/top/mke_batch_loader.sv
RESET_SIM_FAULT_LINE = buffer_count <= '0;
RESET_SIM_FAULT_OUTPUT = ingress_tready

reset-sim-selftest: $(SCAN_CELLS)
	@rm -rf $(RESET_SIM_SELFTEST) && mkdir -p $(RESET_SIM_SELFTEST); \
	cp -r rtl $(RESET_SIM_SELFTEST)/rtl; \
	sed -i "/$(RESET_SIM_FAULT_LINE)/d" $(RESET_SIM_SELFTEST)/$(RESET_SIM_FAULT_FILE); \
	removed=$$(diff $(RESET_SIM_FAULT_FILE) $(RESET_SIM_SELFTEST)/$(RESET_SIM_FAULT_FILE) | grep -c '^<'); \
	test "$$removed" -eq 1 || { echo "reset-sim: selftest FAIL, $$removed lines removed from the copy"; exit 1; }; \
	echo "reset-sim: selftest: removed \"$(RESET_SIM_FAULT_LINE)\" from the copy of $(RESET_SIM_FAULT_FILE)"; \
	$(call reset_sim_run,$(RESET_SIM_SELFTEST),$(addprefix $(RESET_SIM_SELFTEST)/,$(RESET_SIM_RTL))); \
	if [ $$status -ne 0 ]; then \
	  tail -20 $(RESET_SIM_SELFTEST)/sim.log; \
	  echo "reset-sim: selftest FAIL, the simulator ended with $$status"; exit 1; \
	fi; \
	grep -q '^reset_x: FAIL $(RESET_SIM_FAULT_OUTPUT) is unknown' $(RESET_SIM_SELFTEST)/sim.log \
	  && grep -q '^reset_x: FAIL, ' $(RESET_SIM_SELFTEST)/sim.log \
	  && ! grep -q '^reset_x: PASS' $(RESET_SIM_SELFTEST)/sim.log \
	  || { echo "reset-sim: selftest FAIL, the bench did not report $(RESET_SIM_FAULT_OUTPUT) unknown"; exit 1; }; \
	echo "reset-sim: selftest PASS, $(RESET_SIM_FAULT_OUTPUT) reported unknown"
