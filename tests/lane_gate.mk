# Lane clock gate capture test

LANE_GATE_DIR ?= build/lane_gate
LANE_GATE_BENCH := tests/cases/lane_gate/lane_gate_capture_tb.sv
LANE_GATE_FAULT := tests/faults/lane_gate_scan_en.patch

.PHONY: lane-gate-capture lane-gate-capture-fault

# Capture into the lane registers in test mode with scan_en low
lane-gate-capture:
	rm -rf $(LANE_GATE_DIR)/capture
	mkdir -p $(LANE_GATE_DIR)/capture
	@echo "lane gate: building the capture test with Icarus"
	iverilog -g2012 -DFUNCTIONAL -s lane_gate_capture_tb -o $(LANE_GATE_DIR)/capture/capture_tb \
	  $(BENCH_MODELS) $(addprefix -l ,$(BENCH_CELLS)) $(BENCH_RTL) $(LANE_GATE_BENCH) \
	  > $(LANE_GATE_DIR)/capture/compile.log 2>&1 || { grep -v "ifnone" $(LANE_GATE_DIR)/capture/compile.log; exit 1; }
	vvp -n $(LANE_GATE_DIR)/capture/capture_tb > $(LANE_GATE_DIR)/capture/run.log 2>&1 || true
	@grep "^lane gate\|^LANE-GATE" $(LANE_GATE_DIR)/capture/run.log || true
	@grep -q "^LANE-GATE PASS" $(LANE_GATE_DIR)/capture/run.log

# Show that the capture test fails when the gates' test enable is the scan enable alone
lane-gate-capture-fault:
	rm -rf $(LANE_GATE_DIR)/fault
	mkdir -p $(LANE_GATE_DIR)/fault
	cp -r rtl $(LANE_GATE_DIR)/fault/
	patch -s -p1 -d $(LANE_GATE_DIR)/fault < $(LANE_GATE_FAULT)
	@echo "lane gate fault: building the capture test with the patched RTL"
	iverilog -g2012 -DFUNCTIONAL -s lane_gate_capture_tb -o $(LANE_GATE_DIR)/fault/capture_tb \
	  $(BENCH_MODELS) $(addprefix -l ,$(BENCH_CELLS)) $(addprefix $(LANE_GATE_DIR)/fault/,$(BENCH_RTL)) \
	  $(LANE_GATE_BENCH) > $(LANE_GATE_DIR)/fault/compile.log 2>&1 \
	  || { grep -v "ifnone" $(LANE_GATE_DIR)/fault/compile.log; exit 1; }
	vvp -n $(LANE_GATE_DIR)/fault/capture_tb > $(LANE_GATE_DIR)/fault/run.log 2>&1 || true
	@grep -m 2 "^lane gate: capture" $(LANE_GATE_DIR)/fault/run.log || true
	@grep "^LANE-GATE" $(LANE_GATE_DIR)/fault/run.log || true
	@if ! grep -q "^LANE-GATE FAIL: [0-9]* register bits missed the capture edge" $(LANE_GATE_DIR)/fault/run.log; then \
	  echo "lane gate fault: the capture test did not fail on the scan enable alone"; exit 1; \
	fi
	@echo "lane gate fault: the capture test failed on the deliberate bug, as it must"
