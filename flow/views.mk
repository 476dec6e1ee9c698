# Privet-EC hand-off views

VIEWS := $(FLOW)/views
FINAL := $(FLOW)/final
VIEW_CHECK = openroad -python -exit -no_splash scripts/views_check.py
VIEW_FAULTS := $(FLOW)/views_faults
PYTHON_EXE ?= python3
SHIFT_LIBS := $(foreach corner,$(CORNERS_ALL),$(VIEWS)/$(DESIGN)_shift_$(corner).lib)

.PHONY: views views-faults port-budgets

$(eval $(call stamp,views_checks,scripts/views_check.py scripts/pin_map.py scripts/gds_topmetal2.py scripts/trunk_report.py \
  scripts/port_budget_table.py doc/pin_map.rst))

views: $(VIEWS)/$(DESIGN).gds \
       $(VIEWS)/$(DESIGN).lef \
       $(foreach corner,$(CORNERS_ALL),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
       $(SHIFT_LIBS) \
       $(foreach mode,func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc) \
       $(VIEWS)/$(DESIGN)_trunk.txt \
       $(VIEWS)/$(DESIGN)_pins.rst \
       $(VIEWS)/$(DESIGN)_port_timing.rst

# Layout, with nothing on TopMetal2
$(VIEWS)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds $(STAMPS)/views_checks.sha
	mkdir -p $(LOGS) $(VIEWS)
	cp $< $@
	$(PYTHON_EXE) scripts/gds_topmetal2.py --gds $@ 2>&1 | tee $(LOGS)/views_gds.log | grep -E "^(PASS|FAIL)"

# Abstract and both netlists, checked against the layout
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_lvs.v $(VIEWS)/$(DESIGN).v &: $(STAMPS)/views.sha $(STAMPS)/views_checks.sha $(FINAL)/$(DESIGN).odb
	mkdir -p $(LOGS) $(VIEWS)
	VIEW=layout $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_layout.log | grep -E $(BACKEND_SHOW)
	$(VIEW_CHECK) lef --odb $(FINAL)/$(DESIGN).odb --lef $(VIEWS)/$(DESIGN).lef 2>&1 \
	  | tee $(LOGS)/views_check_lef.log | grep -E "^(PASS|FAIL)"
	$(VIEW_CHECK) netlist --odb $(FINAL)/$(DESIGN).odb --lvs $(VIEWS)/$(DESIGN)_lvs.v --logic $(VIEWS)/$(DESIGN).v 2>&1 \
	  | tee $(LOGS)/views_check_netlist.log | grep -E "^(PASS|FAIL)"

# Constraints of each mode, standing alone
$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views.sha $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN)_slow.spef $(STAMPS)/views_checks.sha
	mkdir -p $(LOGS) $(VIEWS)
	MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log | grep -E $(BACKEND_SHOW)
	$(PYTHON_EXE) scripts/views_check.py sdc --sdc $@ 2>&1 | tee $(LOGS)/views_check_$*_sdc.log | grep -E "^(PASS|FAIL)"

# Timing model of each corner, one session a corner, with its port report
$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views.sha $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN)_slow.spef \
                          $(VIEWS)/$(DESIGN)_func.sdc $(STAMPS)/views_checks.sha
	mkdir -p $(LOGS) $(VIEWS)
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log | grep -E $(BACKEND_SHOW)
	$(PYTHON_EXE) scripts/views_check.py lib --mode func --corner $* --lib $@ --ports $(VIEWS)/$(DESIGN)_$*_ports.txt 2>&1 \
	  | tee $(LOGS)/views_check_$*_lib.log | grep -E "^(PASS|FAIL)"

# Timing model of scan shift at each corner, in a session of its own
# A static pattern keeps these files off the functional rule above, whose pattern matches them too.
$(SHIFT_LIBS): $(VIEWS)/$(DESIGN)_shift_%.lib: $(STAMPS)/views.sha $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN)_slow.spef \
                                               $(VIEWS)/$(DESIGN)_shift.sdc $(STAMPS)/views_checks.sha
	mkdir -p $(LOGS) $(VIEWS)
	CORNER=$* MODEL_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_shift_$*.log | grep -E $(BACKEND_SHOW)
	$(PYTHON_EXE) scripts/views_check.py lib --mode shift --corner $* --lib $@ --ports $(VIEWS)/$(DESIGN)_shift_$*_ports.txt 2>&1 \
	  | tee $(LOGS)/views_check_shift_$*_lib.log | grep -E "^(PASS|FAIL)"

# Parasitics of each corner
$(VIEWS)/$(DESIGN)_%.spef: $(FINAL)/$(DESIGN)_slow.spef
	mkdir -p $(VIEWS)
	cp $(FINAL)/$(DESIGN)_$*.spef $@

# Trunk report
# A trunk net off its layers is recorded in the report and judged by make checks, so only a
# report that could not be written stops the views.
$(VIEWS)/$(DESIGN)_trunk.txt: $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(STAMPS)/views_checks.sha
	mkdir -p $(LOGS) $(VIEWS)
	openroad -python -exit -no_splash scripts/trunk_report.py --odb $(FINAL)/$(DESIGN).odb --def $(FINAL)/$(DESIGN).def --clock-ports clk_core,clk_reg \
	  --report $@.new > $(LOGS)/views_trunk.log 2>&1 || true
	grep -E "^(PASS|FAIL) trunk_report: [0-9]+ (trunk nets on|of [0-9]+ trunk nets)" $(LOGS)/views_trunk.log
	(cat $@.new; echo; grep -E "^(trunk_report: .*: |PASS|FAIL)" $(LOGS)/views_trunk.log) > $@
	rm $@.new

# Pin map, the same as the one in the integration notes
$(VIEWS)/$(DESIGN)_pins.rst: $(FINAL)/$(DESIGN).odb $(STAMPS)/views_checks.sha
	mkdir -p $(LOGS) $(VIEWS)
	openroad -python -exit -no_splash scripts/pin_map.py --odb $(FINAL)/$(DESIGN).odb --output $@ \
	  --committed doc/pin_map.rst 2>&1 | tee $(LOGS)/views_pins.log | grep -E "^(PASS|FAIL)"

# Port timing of the slow model against the block, for the integration notes
$(VIEWS)/$(DESIGN)_port_timing.rst: $(VIEWS)/$(DESIGN)_slow.lib
	$(PYTHON_EXE) scripts/views_check.py summary --ports $(VIEWS)/$(DESIGN)_slow_ports.txt --output $@ \
	  | tee $(LOGS)/views_port_timing.log | grep -E "^(PASS|FAIL)"

# Show that each view check fails on a broken view
views-faults: views
	mkdir -p $(VIEW_FAULTS)
	sed -e 's/^  OBS$$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;/' $(VIEWS)/$(DESIGN).lef > $(VIEW_FAULTS)/topmetal2.lef
	sh scripts/expect_failure.sh fault-views-lef "obstructions on TopMetal2" $(VIEW_FAULTS)/lef.log \
	  $(VIEW_CHECK) lef --odb $(FINAL)/$(DESIGN).odb --lef $(VIEW_FAULTS)/topmetal2.lef
	awk '/^  PIN clk_core/ {moved = 1} moved && /^ *RECT / && !done {$$2 = $$2 + 1; $$4 = $$4 + 1; done = 1} 1' \
	  $(VIEWS)/$(DESIGN).lef > $(VIEW_FAULTS)/moved_pin.lef
	sh scripts/expect_failure.sh fault-views-pin "pin clk_core differs from the layout" $(VIEW_FAULTS)/pin.log \
	  $(VIEW_CHECK) lef --odb $(FINAL)/$(DESIGN).odb --lef $(VIEW_FAULTS)/moved_pin.lef
	awk '/^ sg13g2_antennanp / {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' $(VIEWS)/$(DESIGN)_lvs.v \
	  > $(VIEW_FAULTS)/no_diodes_lvs.v
	sh scripts/expect_failure.sh fault-views-netlist "LVS netlist: cells differ" $(VIEW_FAULTS)/netlist.log \
	  $(VIEW_CHECK) netlist --odb $(FINAL)/$(DESIGN).odb --lvs $(VIEW_FAULTS)/no_diodes_lvs.v --logic $(VIEWS)/$(DESIGN).v
	(echo "source /opt/signoff/sdc.tcl"; grep -v "^set_timing_derate -cell_delay -late" $(VIEWS)/$(DESIGN)_func.sdc) \
	  > $(VIEW_FAULTS)/sourced.sdc
	sh scripts/expect_failure.sh fault-views-sdc "needs another file.*|no cell late derate" $(VIEW_FAULTS)/sdc.log \
	  $(PYTHON_EXE) scripts/views_check.py sdc --sdc $(VIEW_FAULTS)/sourced.sdc
	grep -q "no cell late derate" $(VIEW_FAULTS)/sdc.log
	awk '/timing_type : setup_rising;/ && !found {found = 1} found == 1 && /values\(/ {sub(/values\("[^"]*"\)/, "values(\"9.99999\")"); found = 2} 1' \
	  $(VIEWS)/$(DESIGN)_slow.lib > $(VIEW_FAULTS)/changed_arc.lib
	sh scripts/expect_failure.sh fault-views-lib "the block gives" $(VIEW_FAULTS)/lib.log \
	  $(PYTHON_EXE) scripts/views_check.py lib --corner slow --lib $(VIEW_FAULTS)/changed_arc.lib \
	  --ports $(VIEWS)/$(DESIGN)_slow_ports.txt
	sed -e 's/^\(rst_core_n clk_core setup_rising rise_constraint [^ ]*\) [0-9.-]*$$/\1 9.99999/' \
	  $(VIEWS)/$(DESIGN)_shift_slow_ports.txt > $(VIEW_FAULTS)/changed_shift_ports.txt
	sh scripts/expect_failure.sh fault-views-shift-lib "the block gives" $(VIEW_FAULTS)/shift_lib.log \
	  $(PYTHON_EXE) scripts/views_check.py lib --mode shift --corner slow --lib $(VIEWS)/$(DESIGN)_shift_slow.lib \
	  --ports $(VIEW_FAULTS)/changed_shift_ports.txt
	sh scripts/expect_failure.sh fault-views-model-mode "does not name slow and func mode" $(VIEW_FAULTS)/model_mode.log \
	  $(PYTHON_EXE) scripts/views_check.py lib --mode func --corner slow --lib $(VIEWS)/$(DESIGN)_shift_slow.lib \
	  --ports $(VIEWS)/$(DESIGN)_shift_slow_ports.txt
	rm -rf $(VIEW_FAULTS)/signoff
	mkdir -p $(VIEW_FAULTS)/signoff
	echo '{"checks": {"slack": {"items": [{"name": "setup/func/slow_1p08V_125C"}]}}}' > $(VIEW_FAULTS)/signoff/report.json
	sh scripts/expect_failure.sh fault-port-budgets "missing .*sta.tsv" $(VIEW_FAULTS)/port_budgets.log \
	  $(PYTHON_EXE) scripts/port_budget_table.py --signoff $(VIEW_FAULTS)/signoff
	mkdir -p $(VIEW_FAULTS)/signoff/timing/func/slow_1p08V_125C
	printf 'slack\tmax\tsetup\t0\tunknown\tdither.port_valid/D\tds_in_valid\n' \
	  > $(VIEW_FAULTS)/signoff/timing/func/slow_1p08V_125C/sta.tsv
	sh scripts/expect_failure.sh fault-port-budgets-figure "unparsed line 1" $(VIEW_FAULTS)/port_budgets_figure.log \
	  $(PYTHON_EXE) scripts/port_budget_table.py --signoff $(VIEW_FAULTS)/signoff
	sed -e '0,/ in   north /s/ in   north / out  north /' doc/pin_map.rst > $(VIEW_FAULTS)/pin_map.rst
	sh scripts/expect_failure.sh fault-views-pin-map "differs from the pins of this layout" $(VIEW_FAULTS)/pin_map.log \
	  openroad -python -exit -no_splash scripts/pin_map.py --odb $(FINAL)/$(DESIGN).odb \
	  --output $(VIEW_FAULTS)/pins.rst --committed $(VIEW_FAULTS)/pin_map.rst
	@echo "the view checks reject every fault, as they should"

# Port budgets against the worst slack of the last sign-off run, for the README
SIGNOFF_DIR ?= build/signoff/$(DESIGN)

port-budgets: $(STAMPS)/views_checks.sha
	mkdir -p $(LOGS) $(FLOW)/reports
	$(PYTHON_EXE) scripts/port_budget_table.py --signoff $(SIGNOFF_DIR) --output $(FLOW)/reports/port_budgets.rst 2>&1 \
	  | tee $(LOGS)/port_budgets.log
