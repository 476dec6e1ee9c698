# Privet-EC testbench and reset checks

BENCH_DIR := build/bench
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_RTL := $(shell cat rtl/files.f)
BENCH_SOURCES := model/pec_model.sv tb/privet_ec_tb.sv
BENCH_MODELS := $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CELLS := $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v
BENCH_PROGRAM := $(BENCH_DIR)/obj/privet_ec_tb
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
FOUR_STATE_BENCH := tests/four_state/privet_ec_reset_tb.sv
FOUR_STATE_FAULT := tests/faults/four_state_missing_reset.patch
NORMALIZATION_FAULT := tests/faults/normalization_mantissa.patch
NORMALIZATION_DIR := $(BENCH_DIR)/normalization_fault
READ_TIMING_FAULT := tests/faults/read_commit_value.patch
READ_TIMING_DIR := $(BENCH_DIR)/read_timing_fault
CLOSED_LOOP_FAULT := tests/faults/mu_min_reset.patch
CLOSED_LOOP_DIR := $(BENCH_DIR)/closed_loop_fault

.PHONY: bench bench-build four-state four-state-fault normalization-fault read-timing-fault closed-loop-fault

# Build the bench with the kit's SRAM models
bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): rtl/files.f $(BENCH_RTL) $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator"
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  +define+FUNCTIONAL --x-initial unique --top-module privet_ec_tb --Mdir $(BENCH_DIR)/obj -o privet_ec_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_MODELS) $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -m 5 "%Error" $(BENCH_DIR)/build.log; exit 1; }

# Run every run of design.json as the sign-off bench check runs it
bench: $(BENCH_PROGRAM)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | { \
	passed=0; failed=0; total=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/+//g; s/ /,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + milliseconds )); \
	  last=$$(grep -v '^- \|^FIGURE \|^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  echo "bench: $$name $$verdict in $$milliseconds ms, $$(grep '^FIGURE ' $$log | cut -d' ' -f2- | paste -sd, -)"; \
	  if [ $$verdict = FAIL ]; then grep -m 3 "BENCH FAIL\|%Error" $$log | sed 's/^/  /'; fi; \
	done; \
	echo "bench: all runs took $$total ms"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]; }

# Show that the model's normalization check fails on the mantissa product of DR-5
normalization-fault:
	rm -rf $(NORMALIZATION_DIR)
	mkdir -p $(NORMALIZATION_DIR)
	cp -r model $(NORMALIZATION_DIR)/
	patch -s -p1 -d $(NORMALIZATION_DIR) < $(NORMALIZATION_FAULT)
	@echo "normalization fault: building the bench with the patched model"
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  +define+FUNCTIONAL --x-initial unique --top-module privet_ec_tb --Mdir $(NORMALIZATION_DIR)/obj -o privet_ec_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_MODELS) $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_RTL) $(NORMALIZATION_DIR)/model/pec_model.sv tb/privet_ec_tb.sv \
	  > $(NORMALIZATION_DIR)/build.log 2>&1 || { grep -m 5 "%Error" $(NORMALIZATION_DIR)/build.log; exit 1; }
	$(NORMALIZATION_DIR)/obj/privet_ec_tb +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) > $(NORMALIZATION_DIR)/run.log 2>&1 || true
	@grep -m 2 "normalization" $(NORMALIZATION_DIR)/run.log || true
	@if ! grep -q "BENCH FAIL normalization" $(NORMALIZATION_DIR)/run.log; then \
	  echo "normalization fault: the check did not fail on the mantissa product"; exit 1; \
	fi
	@echo "normalization fault: the check failed on the deliberate bug, as it must"

# Show that the reads around the read edge fail on read data taken at the commit edge
read-timing-fault:
	rm -rf $(READ_TIMING_DIR)
	mkdir -p $(READ_TIMING_DIR)
	cp -r rtl $(READ_TIMING_DIR)/
	patch -s -p1 -d $(READ_TIMING_DIR) < $(READ_TIMING_FAULT)
	@echo "read timing fault: building the bench with the patched RTL"
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  +define+FUNCTIONAL --x-initial unique --top-module privet_ec_tb --Mdir $(READ_TIMING_DIR)/obj -o privet_ec_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_MODELS) $(addprefix -v ,$(BENCH_CELLS)) $(addprefix $(READ_TIMING_DIR)/,$(BENCH_RTL)) $(BENCH_SOURCES) \
	  > $(READ_TIMING_DIR)/build.log 2>&1 || { grep -m 5 "%Error" $(READ_TIMING_DIR)/build.log; exit 1; }
	$(READ_TIMING_DIR)/obj/privet_ec_tb +test=hazards +seed=6 +period_ns=$(BENCH_PERIOD) > $(READ_TIMING_DIR)/run.log 2>&1 || true
	@grep -m 4 "BENCH FAIL" $(READ_TIMING_DIR)/run.log || true
	@if ! grep -q "BENCH FAIL \(STATUS\|POWER\) read" $(READ_TIMING_DIR)/run.log; then \
	  echo "read timing fault: the reads around the read edge did not fail on the commit-edge value"; exit 1; \
	fi
	@echo "read timing fault: the check failed on the deliberate bug, as it must"

# Show that the closed-loop run fails on a step floor of 1, which the RTL and the model share
closed-loop-fault:
	rm -rf $(CLOSED_LOOP_DIR)
	mkdir -p $(CLOSED_LOOP_DIR)
	cp -r rtl model $(CLOSED_LOOP_DIR)/
	patch -s -p1 -d $(CLOSED_LOOP_DIR) < $(CLOSED_LOOP_FAULT)
	@echo "closed loop fault: building the bench with the patched RTL and model"
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  +define+FUNCTIONAL --x-initial unique --top-module privet_ec_tb --Mdir $(CLOSED_LOOP_DIR)/obj -o privet_ec_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_MODELS) $(addprefix -v ,$(BENCH_CELLS)) $(addprefix $(CLOSED_LOOP_DIR)/,$(BENCH_RTL)) \
	  $(CLOSED_LOOP_DIR)/model/pec_model.sv tb/privet_ec_tb.sv \
	  > $(CLOSED_LOOP_DIR)/build.log 2>&1 || { grep -m 5 "%Error" $(CLOSED_LOOP_DIR)/build.log; exit 1; }
	$(CLOSED_LOOP_DIR)/obj/privet_ec_tb +verilator+seed+1 +test=closed_loop +seed=11 +period_ns=$(BENCH_PERIOD) \
	  > $(CLOSED_LOOP_DIR)/run.log 2>&1 || true
	@grep "^closed_loop: subband\|^closed_loop: largest\|BENCH FAIL" $(CLOSED_LOOP_DIR)/run.log || true
	@if ! grep -q "BENCH FAIL closed loop residual" $(CLOSED_LOOP_DIR)/run.log; then \
	  echo "closed loop fault: the run did not fail on the step floor of 1"; exit 1; \
	fi
	@echo "closed loop fault: the check failed on the deliberate bug, as it must"

# Reset the design in four-state simulation and look for unknown outputs
four-state:
	rm -rf $(BENCH_DIR)/four_state
	mkdir -p $(BENCH_DIR)/four_state
	iverilog -g2012 -DFUNCTIONAL -s privet_ec_reset_tb -o $(BENCH_DIR)/four_state/reset_tb \
	  $(BENCH_MODELS) $(addprefix -l ,$(BENCH_CELLS)) $(BENCH_RTL) $(FOUR_STATE_BENCH) \
	  > $(BENCH_DIR)/four_state/compile.log 2>&1 || { grep -v "ifnone" $(BENCH_DIR)/four_state/compile.log; exit 1; }
	vvp -n $(BENCH_DIR)/four_state/reset_tb > $(BENCH_DIR)/four_state/reset.log 2>&1 || true
	@grep "^four-state\|^FOUR-STATE" $(BENCH_DIR)/four_state/reset.log
	@grep -q "FOUR-STATE PASS" $(BENCH_DIR)/four_state/reset.log

# Show that the four-state check fails on a register without reset
four-state-fault:
	rm -rf $(BENCH_DIR)/four_state_fault
	mkdir -p $(BENCH_DIR)/four_state_fault
	cp -r rtl $(BENCH_DIR)/four_state_fault/
	patch -s -p1 -d $(BENCH_DIR)/four_state_fault < $(FOUR_STATE_FAULT)
	iverilog -g2012 -DFUNCTIONAL -s privet_ec_reset_tb -o $(BENCH_DIR)/four_state_fault/reset_tb \
	  $(BENCH_MODELS) $(addprefix -l ,$(BENCH_CELLS)) $(addprefix $(BENCH_DIR)/four_state_fault/,$(BENCH_RTL)) \
	  $(FOUR_STATE_BENCH) > $(BENCH_DIR)/four_state_fault/compile.log 2>&1 \
	  || { grep -v "ifnone" $(BENCH_DIR)/four_state_fault/compile.log; exit 1; }
	vvp -n $(BENCH_DIR)/four_state_fault/reset_tb > $(BENCH_DIR)/four_state_fault/reset.log 2>&1 || true
	@grep -m 3 "unknown\|FAIL" $(BENCH_DIR)/four_state_fault/reset.log || true
	@if ! grep -q "FOUR-STATE FAIL: [0-9]* cycles with unknown outputs" $(BENCH_DIR)/four_state_fault/reset.log; then \
	  echo "four-state fault: the check did not fail on a register missing its reset"; exit 1; \
	fi
	@echo "four-state fault: the check failed on the deliberate bug, as it must"
