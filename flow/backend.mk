# Privet-EC back-end stages, after placement

DESIGN := privet_ec
CORNERS_ALL := slow typ fast
BACKEND_SHOW := "^(stage|FLOW FAIL|Error|\[ERROR)|^clk_core|^clock|^gated|^latest|^padded|^timing|^wns|^tns|^worst|^eco|^extracted|^views|^final|overflow|Number of violations|GRT-0012"

.PHONY: cts route eco final picture

cts: $(FLOW)/cts/$(DESIGN).odb

route: $(FLOW)/route/$(DESIGN).odb

eco: $(FLOW)/eco/$(DESIGN).odb


final: $(FLOW)/final/$(DESIGN).gds

picture: $(FLOW)/images/layout.png

# Content stamps of each stage's scripts, so that a checkout laid anew reruns only a stage
# whose scripts changed
HELD_FILES := flow/held.tcl flow/held_trunk.tcl flow/held_hold.tcl flow/held_route.tcl $(STAMPS)/held_mode
$(foreach step,cts extract final views,$(eval $(call stamp,$(step),flow/$(step).tcl $(FLOW_COMMON) $(SDC))))
$(eval $(call stamp,route,flow/route.tcl $(HELD_FILES) $(FLOW_COMMON) $(SDC)))
$(eval $(call stamp,eco,flow/eco.tcl flow/held_widen.tcl flow/eco_check.tcl scripts/clock_tree_check.tcl $(HELD_FILES) $(FLOW_COMMON) $(SDC)))

# The routing mode counts as a source of the route and ECO stages
$(STAMPS)/route.sha $(STAMPS)/eco.sha: $(STAMPS)/held_mode
$(STAMPS)/held_mode: FORCE
	@mkdir -p $(STAMPS)
	@echo "HELD_ROUTE=$(HELD_ROUTE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Clock tree: trunk, H-tree, leaf trees, timing repair
$(FLOW)/cts/$(DESIGN).odb: $(STAMPS)/cts.sha $(FLOW)/9_placed.odb
	mkdir -p $(LOGS) $(FLOW)/reports $(FLOW)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log | grep -E $(BACKEND_SHOW)

# Global route, antennas, fill, detailed route
$(FLOW)/route/$(DESIGN).odb: $(STAMPS)/route.sha $(FLOW)/cts/$(DESIGN).odb
	mkdir -p $(LOGS) $(FLOW)/route
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log | grep -E $(BACKEND_SHOW)

# Parasitics of a routed stage, one SPEF a corner
$(FLOW)/%/$(DESIGN)_slow.spef: $(FLOW)/%/$(DESIGN).odb $(STAMPS)/extract.sha
	STAGE=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_$*.log | grep -E $(BACKEND_SHOW)

# Repair of the last violations on the routed database
$(FLOW)/eco/$(DESIGN).odb: $(STAMPS)/eco.sha $(FLOW)/route/$(DESIGN).odb $(FLOW)/route/$(DESIGN)_slow.spef
	mkdir -p $(LOGS) $(FLOW)/eco
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log | grep -E $(BACKEND_SHOW)

# The ECO stage extracts its own result
$(foreach corner,$(CORNERS_ALL),$(FLOW)/eco/$(DESIGN)_$(corner).spef): $(FLOW)/eco/$(DESIGN).odb ;

# Final database, netlist, DEF and GDS
$(FLOW)/final/$(DESIGN).gds: $(STAMPS)/final.sha $(FLOW)/eco/$(DESIGN).odb
	mkdir -p $(LOGS) $(FLOW)/final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log | grep -E $(BACKEND_SHOW)

$(FLOW)/final/$(DESIGN).odb $(FLOW)/final/$(DESIGN).def: $(FLOW)/final/$(DESIGN).gds

# Hand-off views
include flow/views.mk

# Layout picture for the README
$(FLOW)/images/layout.png: $(FLOW)/final/$(DESIGN).gds scripts/layout_picture.py
	mkdir -p $(FLOW)/images
	klayout -zz -rd gds=$< -rd png=$@ -r scripts/layout_picture.py > $(LOGS)/picture.log 2>&1
	test -s $@

# Picture for a run's record in runs/, from the layout picture: make run-picture RUN=name
.PHONY: run-picture
run-picture: $(FLOW)/images/layout.png
	test -n "$(RUN)"
	convert $< -resize 700x -quality 75 runs/$(RUN).jpg
