# Privet-EC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW ?= build/flow
export FLOW_DIR := $(FLOW)
LOGS := $(FLOW)/logs
# The thread count is pinned, since a run repeats exactly only at a fixed count
export THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit
export TMPDIR := /tmp
# Held routing (flow/held.tcl): HELD_ROUTE=1 routes the trunk alone and every other net with
# the routed nets held, in the route and ECO stages, and is the default; 0 routes as release 1.1 did
export HELD_ROUTE ?= 1

RTL := $(shell cat rtl/files.f)
FLOW_COMMON := flow/config.tcl flow/common.tcl
SDC := $(wildcard constraints/*.sdc)
SIGNOFF := signoff/privet_ec.toml
STAMPS := $(FLOW)/stamps

# Content stamps
# A fresh checkout gives every source a new date, so each stage depends on a stamp that is
# rewritten only when the content of its sources changes.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1): sources changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all ci ci-flow synth synth-lanes3 floorplan place image check-flow check-floorplan \
        check-floorplan-fault check-flow-fault early congestion signoff clean-flow

all: place

# Continuous integration
ci:
	scripts/ci.sh

ci-flow: $(FLOW)/7_stitch.odb check-flow check-floorplan check-floorplan-fault check-flow-fault

# Synthesis
synth: $(FLOW)/synth/privet_ec.v

$(eval $(call stamp,synth,rtl/files.f $(RTL) flow/synth.tcl flow/config.tcl flow/lcu_prefix_cells.v flow/synth_timing.tcl))

# Synthesize, then time the netlist without wires, with the worst path into each register bus
$(FLOW)/synth/privet_ec.v: $(STAMPS)/synth.sha
	mkdir -p $(LOGS)
	yosys -c flow/synth.tcl -l $(LOGS)/synth.log | grep -E "^(ERROR|Warning)|synthesis of"
	$(OPENROAD) flow/synth_timing.tcl > $(LOGS)/synth_timing.log 2>&1 || { tail -n 5 $(LOGS)/synth_timing.log; rm -f $@; exit 1; }
	grep "^synthesized netlist" $(LOGS)/synth_timing.log

synth-lanes3: $(FLOW)/synth_lanes3/privet_ec.v

$(FLOW)/synth_lanes3/privet_ec.v: $(STAMPS)/synth.sha
	mkdir -p $(LOGS)
	LANES=3 yosys -c flow/synth.tcl -l $(LOGS)/synth_lanes3.log | grep -E "^(ERROR|Warning)|synthesis of"

# Physical stages, each reading the database of the one before
# Arguments: stage name, script, input file
define stage
$(call stamp,$(notdir $(1)),flow/$(2).tcl $(FLOW_COMMON) $(SDC))

$(FLOW)/$(1).odb: $(STAMPS)/$(notdir $(1)).sha $(FLOW)/$(3)
	mkdir -p $(LOGS) $(FLOW)/reports $(dir $(FLOW)/$(1))
	@echo "stage $(1): openroad flow/$(2).tcl"
	$(OPENROAD) flow/$(2).tcl 2>&1 | tee $(LOGS)/$(notdir $(1)).log | grep -E "^(stage|FLOW FAIL|Error|\[ERROR)|overflow|^chain|^wns|^tns|^capture|^placed|^kept|^replaced|^macro outputs"
endef

$(eval $(call stage,1_floorplan,floorplan,synth/privet_ec.v))
$(eval $(call stage,2_macros,macro_place,1_floorplan.odb))
$(eval $(call stage,3_pins,pin_place,2_macros.odb))
$(eval $(call stage,4_scan,scan_replace,3_pins.odb))
$(eval $(call stage,5_pdn,pdn,4_scan.odb))
$(eval $(call stage,6_global,global_place,5_pdn.odb))
$(eval $(call stage,7_stitch,scan_stitch,6_global.odb))
$(eval $(call stage,8_resized,repair,7_stitch.odb))
$(eval $(call stage,9_placed,detail_place,8_resized.odb))

floorplan: $(FLOW)/5_pdn.odb

place: $(FLOW)/9_placed.odb image congestion

# Global route estimate of the placed design
congestion: $(FLOW)/reports/9_placed_routing.txt

$(FLOW)/reports/9_placed_routing.txt: $(FLOW)/9_placed.odb flow/congestion.tcl
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log | grep -E "^(stage|global route|FLOW FAIL|Error)"

# Checks on the placed database
check-flow: $(FLOW)/7_stitch.odb
	for mode in func shift; do \
	    CHECK_STAGE=7_stitch CHECK_MODE=$$mode $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check_$$mode.log \
	        | grep -E "^(check|CHECK|read|macros|FLOW FAIL|Error)" || exit 1; \
	done

check-floorplan: $(FLOW)/7_stitch.odb
	openroad -python -no_init scripts/check_floorplan.py $(FLOW)/1_floorplan.odb $(FLOW)/7_stitch.odb

# Show that the floorplan check fails on a flipped macro
check-floorplan-fault: $(FLOW)/7_stitch.odb
	$(OPENROAD) tests/cases/floorplan_flipped_macro.tcl > $(LOGS)/floorplan_fault.log 2>&1
	if openroad -python -no_init scripts/check_floorplan.py $(FLOW)/1_floorplan.odb $(FLOW)/fault/flipped_macro.odb \
	        > $(LOGS)/check_floorplan_fault.log 2>&1; then \
	    echo "check_floorplan passed a flipped macro"; exit 1; \
	fi
	grep -E "FAIL.*orientation" $(LOGS)/check_floorplan_fault.log
	@echo "check_floorplan rejects a flipped macro, as it should"

# Show that the flow checks fail on each kind of fault
check-flow-fault: $(FLOW)/7_stitch.odb
	$(OPENROAD) tests/cases/flow_faults.tcl > $(LOGS)/flow_faults.log 2>&1
	set -e; for fault in "fault/macro_overlap func - overlap" "fault/macro_overlap func - grid" \
	        "fault/unconnected_supply func - supply" \
	        "7_stitch func tests/cases/constraints_unmatched.sdc read.cleanly" \
	        "7_stitch func tests/cases/constraints_unconstrained.sdc unconstrained"; do \
	    set -- $$fault; \
	    if [ "$$3" = - ]; then unset CHECK_SDC; else export CHECK_SDC=$$3; fi; \
	    if CHECK_STAGE=$$1 CHECK_MODE=$$2 $(OPENROAD) flow/check.tcl > $(LOGS)/check_fault.log 2>&1; then \
	        echo "flow check passed $$1 with $$3"; exit 1; \
	    fi; \
	    grep -m1 -iE "(CHECK|FLOW) FAIL.*$$4" $(LOGS)/check_fault.log; \
	done
	@echo "the flow checks reject every fault, as they should"

early: $(FLOW)/7_stitch.odb
	signoff run $(SIGNOFF) --early $(FLOW)/7_stitch.odb

# Placement picture
image: $(FLOW)/images/placement.jpg

$(FLOW)/images/placement.jpg: $(FLOW)/9_placed.odb flow/image.tcl
	mkdir -p $(FLOW)/images
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -gui flow/image.tcl > $(LOGS)/image.log 2>&1
	test -s $@

# Back end, project checks, bench and proof
-include flow/backend.mk
include scripts/checks.mk
include tb/bench.mk
include formal/formal.mk
include tests/lane_gate.mk
-include eco/clip_hold/clip.mk

# Full sign-off: the layout and its views, the project's own checks and the view checks with
# their fault demonstrations, and every check of the sign-off tool, with its figures recorded and
# the worst slack of each port group read from its timing reports. The
# sign-off run goes on beside the project's checks, every part runs even when another fails, and
# the target fails if any part did.
signoff: final picture
	mkdir -p $(LOGS)
	status=0; \
	signoff run $(SIGNOFF) -j $(THREADS) --record > $(LOGS)/signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) views || status=1; \
	$(MAKE) -k checks faults views-faults || status=1; \
	wait $$signoff_job || status=1; \
	$(MAKE) port-budgets || status=1; \
	cat $(LOGS)/signoff.log; \
	exit $$status

clean-flow:
	rm -rf $(FLOW)
