# Project checks beyond sign-off

CHECK_FINAL ?= $(FLOW)/final
CHECK_ODB ?= $(CHECK_FINAL)/privet_ec.odb
CHECK_DEF ?= $(CHECK_FINAL)/privet_ec.def
CHECK_FLOORPLAN_ODB ?= $(FLOW)/1_floorplan.odb
CHECK_GDS ?= $(CHECK_FINAL)/privet_ec.gds
CHECK_NETLIST ?= $(CHECK_FINAL)/privet_ec.v
CHECK_TOP ?= privet_ec
CHECK_SPEF_SLOW ?= $(CHECK_FINAL)/privet_ec_slow.spef
CHECK_SPEF_TYP ?= $(CHECK_FINAL)/privet_ec_typ.spef
CHECK_SPEF_FAST ?= $(CHECK_FINAL)/privet_ec_fast.spef
CHECK_SDC_FUNC ?= constraints/privet_ec_func.sdc
CHECK_SDC_SHIFT ?= constraints/privet_ec_shift.sdc
CHECK_CLOCK_PORT ?= clk_core
CHECK_CLOCK_PORTS ?= clk_core,clk_reg
CHECK_SCAN_ARGS ?=
CHECK_DIR ?= build/checks
CHECK_POWER_TOML ?= signoff/privet_ec.power.toml
FAULT_DIR ?= build/faults
OPENROAD_EXE ?= openroad
PYTHON_EXE ?= python3

CHECK_SPEFS = slow=$(CHECK_SPEF_SLOW) typ=$(CHECK_SPEF_TYP) fast=$(CHECK_SPEF_FAST)
CHECK_SDCS = func=$(CHECK_SDC_FUNC) shift=$(CHECK_SDC_SHIFT)
OPENROAD_TCL = $(OPENROAD_EXE) -exit -no_init -no_splash
OPENROAD_PYTHON = $(OPENROAD_EXE) -python -exit -no_splash
EXPECT_FAILURE = sh scripts/expect_failure.sh

.PHONY: checks check-clocks check-trunk check-utilization check-derate check-topmetal2 ir-sources scan-flush
.PHONY: faults fault-clocks fault-trunk fault-trunk-spacing fault-trunk-patch fault-utilization fault-derate fault-topmetal2 fault-ir-sources fault-scan-flush

checks: check-clocks check-trunk check-utilization check-derate check-topmetal2 ir-sources scan-flush four-state

check-clocks:
	ODB=$(CHECK_ODB) SPEF_FILES="$(CHECK_SPEFS)" SDC_FILES="$(CHECK_SDCS)" CLOCK_REPORT_DIR=$(CHECK_DIR)/clock_tree \
	  $(OPENROAD_TCL) scripts/clock_tree_check.tcl

check-trunk:
	$(OPENROAD_PYTHON) scripts/trunk_report.py --odb $(CHECK_ODB) --def $(CHECK_DEF) --clock-ports $(CHECK_CLOCK_PORTS) \
	  --report $(CHECK_DIR)/trunk_report.txt

check-utilization:
	$(OPENROAD_PYTHON) scripts/utilization.py --odb $(CHECK_FLOORPLAN_ODB)

check-derate:
	ODB=$(CHECK_ODB) SPEF_FILES="$(CHECK_SPEFS)" SDC_FILES="$(CHECK_SDCS)" DERATE_REPORT_DIR=$(CHECK_DIR)/derate \
	  $(OPENROAD_TCL) scripts/derate_check.tcl

check-topmetal2:
	$(PYTHON_EXE) scripts/gds_topmetal2.py --gds $(CHECK_GDS)

ir-sources:
	$(OPENROAD_PYTHON) scripts/ir_sources.py --odb $(CHECK_ODB) --output $(CHECK_DIR)/ir_sources.toml \
	  --committed $(CHECK_POWER_TOML)

scan-flush:
	python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) --top $(CHECK_TOP) --work $(CHECK_DIR)/scan_flush $(CHECK_SCAN_ARGS)

faults: fault-clocks fault-trunk fault-trunk-spacing fault-trunk-patch fault-utilization fault-derate fault-topmetal2 fault-ir-sources fault-scan-flush \
        four-state-fault

fault-clocks:
	ODB=$(CHECK_ODB) FAULT_ODB=$(FAULT_DIR)/clocks/weak_buffer.odb $(OPENROAD_TCL) tests/faults/clock_weak_buffer.tcl
	ODB=$(FAULT_DIR)/clocks/weak_buffer.odb SPEF_FILES="$(CHECK_SPEFS)" SDC_FILES="$(CHECK_SDCS)" CLOCK_REPORT_DIR=$(FAULT_DIR)/clocks/report \
	  $(EXPECT_FAILURE) fault-clocks "slew [0-9.]+ ns at .* over" $(FAULT_DIR)/clocks/check.log \
	  $(OPENROAD_TCL) scripts/clock_tree_check.tcl

fault-trunk:
	ODB=$(CHECK_ODB) FAULT_ODB=$(FAULT_DIR)/trunk/lower_layer.odb CLOCK_PORT=$(CHECK_CLOCK_PORT) $(OPENROAD_TCL) tests/faults/trunk_lower_layer.tcl
	$(EXPECT_FAILURE) fault-trunk "$(CHECK_CLOCK_PORT): rule none, not clock_trunk; routed wire of 20.00 um off" $(FAULT_DIR)/trunk/check.log \
	  $(OPENROAD_PYTHON) scripts/trunk_report.py --odb $(FAULT_DIR)/trunk/lower_layer.odb --def $(CHECK_DEF) --clock-ports $(CHECK_CLOCK_PORTS) \
	  --report $(FAULT_DIR)/trunk/trunk_report.txt

fault-trunk-spacing:
	ODB=$(CHECK_ODB) FAULT_ODB=$(FAULT_DIR)/trunk_spacing/neighbour.odb CLOCK_PORT=$(CHECK_CLOCK_PORT) $(OPENROAD_TCL) tests/faults/trunk_neighbour.tcl
	$(EXPECT_FAILURE) fault-trunk-spacing "$(CHECK_CLOCK_PORT): .*space 0.30 um on Metal4 to net trunk_neighbour" $(FAULT_DIR)/trunk_spacing/check.log \
	  $(OPENROAD_PYTHON) scripts/trunk_report.py --odb $(FAULT_DIR)/trunk_spacing/neighbour.odb --def $(CHECK_DEF) --clock-ports $(CHECK_CLOCK_PORTS) \
	  --report $(FAULT_DIR)/trunk_spacing/trunk_report.txt

fault-trunk-patch:
	mkdir -p $(FAULT_DIR)/trunk_patch
	$(OPENROAD_PYTHON) tests/faults/trunk_patch.py --odb $(CHECK_ODB) --def $(CHECK_DEF) --clock-port $(CHECK_CLOCK_PORT) \
	  --out $(FAULT_DIR)/trunk_patch/patch.def
	$(EXPECT_FAILURE) fault-trunk-patch "$(CHECK_CLOCK_PORT): .*space 0.30 um on Metal4 to net " $(FAULT_DIR)/trunk_patch/check.log \
	  $(OPENROAD_PYTHON) scripts/trunk_report.py --odb $(CHECK_ODB) --def $(FAULT_DIR)/trunk_patch/patch.def --clock-ports $(CHECK_CLOCK_PORTS) \
	  --report $(FAULT_DIR)/trunk_patch/trunk_report.txt

fault-utilization:
	ODB=$(CHECK_FLOORPLAN_ODB) FAULT_ODB=$(FAULT_DIR)/utilization/wide_die.odb $(OPENROAD_TCL) tests/faults/utilization_wide_die.tcl
	$(EXPECT_FAILURE) fault-utilization "out of range: outline, utilization, aspect ratio" $(FAULT_DIR)/utilization/check.log \
	  $(OPENROAD_PYTHON) scripts/utilization.py --odb $(FAULT_DIR)/utilization/wide_die.odb

fault-derate:
	sh tests/faults/derate_macro_relaxed.sh $(FAULT_DIR)/derate $(CHECK_SDCS)
	ODB=$(CHECK_ODB) SPEF_FILES="$(CHECK_SPEFS)" SDC_FILES="func=$(FAULT_DIR)/derate/func.sdc shift=$(FAULT_DIR)/derate/shift.sdc" \
	  DERATE_REPORT_DIR=$(FAULT_DIR)/derate/report \
	  $(EXPECT_FAILURE) fault-derate "late cell derate on data paths is 1.05" $(FAULT_DIR)/derate/check.log \
	  $(OPENROAD_TCL) scripts/derate_check.tcl

fault-topmetal2:
	mkdir -p $(FAULT_DIR)/topmetal2
	$(PYTHON_EXE) tests/faults/topmetal2_wide_lines.py $(CHECK_GDS) $(FAULT_DIR)/topmetal2/wide_lines.gds
	$(EXPECT_FAILURE) fault-topmetal2 "[1-9][0-9]* TM2.bR violations" $(FAULT_DIR)/topmetal2/check.log \
	  $(PYTHON_EXE) scripts/gds_topmetal2.py --gds $(FAULT_DIR)/topmetal2/wide_lines.gds

fault-ir-sources:
	ODB=$(CHECK_ODB) FAULT_ODB=$(FAULT_DIR)/ir_sources/no_straps.odb $(OPENROAD_TCL) tests/faults/ir_no_straps.tcl
	$(EXPECT_FAILURE) fault-ir-sources "no upright TopMetal1 straps on VDD" $(FAULT_DIR)/ir_sources/check.log \
	  $(OPENROAD_PYTHON) scripts/ir_sources.py --odb $(FAULT_DIR)/ir_sources/no_straps.odb --output $(FAULT_DIR)/ir_sources/sources.toml

fault-scan-flush:
	mkdir -p $(FAULT_DIR)/scan
	python3 tests/faults/scan_cut_chain.py $(CHECK_NETLIST) $(FAULT_DIR)/scan/cut_chain.v
	$(EXPECT_FAILURE) fault-scan-flush "chains broken or wrong" $(FAULT_DIR)/scan/check.log \
	  python3 scripts/scan_flush.py --netlist $(FAULT_DIR)/scan/cut_chain.v --top $(CHECK_TOP) --work $(FAULT_DIR)/scan/work $(CHECK_SCAN_ARGS)
