# Engineering change 1, receive clip hold

CLIP := build/clip
CLIP_SRC := $(CLIP)/src
CLIP_PATCHES := $(sort $(wildcard eco/clip_hold/*.patch))
CLIP_COPY := rtl model tb formal flow constraints scripts tests design.json Makefile
CLIP_SIGNOFF := signoff/privet_ec_clip.toml

.PHONY: clip-src clip-synth clip-bench clip-formal

$(eval $(call stamp,clip_src,$(CLIP_PATCHES) $(shell find $(filter-out design.json Makefile,$(CLIP_COPY)) -type f | sort) design.json Makefile eco/clip_hold/clip.mk))

# Copy the frozen sources and apply the change's patches to the copy
# The copy is rebuilt only when a source or a patch changes, so that its own build folder
# survives between runs.
clip-src: $(CLIP_SRC)/design.json

$(CLIP_SRC)/design.json: $(STAMPS)/clip_src.sha
	rm -rf $(CLIP_SRC).new
	mkdir -p $(CLIP_SRC).new
	cp -r $(CLIP_COPY) $(CLIP_SRC).new/
	for patch in $(CLIP_PATCHES); do \
	    echo "clip: applying $$patch"; \
	    patch -s -p1 -d $(CLIP_SRC).new < $$patch || exit 1; \
	done
	rm -rf $(CLIP_SRC)/rtl $(CLIP_SRC)/model $(CLIP_SRC)/tb $(CLIP_SRC)/formal $(CLIP_SRC)/flow \
	       $(CLIP_SRC)/constraints $(CLIP_SRC)/scripts $(CLIP_SRC)/tests $(CLIP_SRC)/Makefile
	mkdir -p $(CLIP_SRC)
	cp -r $(CLIP_SRC).new/. $(CLIP_SRC)/
	rm -rf $(CLIP_SRC).new
	python3 eco/clip_hold/design_paths.py $(CLIP_SRC)/design.json $(CLIP_SRC) > $(CLIP)/design.json

# Synthesize the patched RTL with the frozen synthesis script
clip-synth: clip-src
	$(MAKE) -C $(CLIP_SRC) synth

# Bench and proofs on the patched copy
clip-bench: clip-src
	$(MAKE) -C $(CLIP_SRC) bench

clip-formal: clip-src
	$(MAKE) -C $(CLIP_SRC) formal formal-fault formal-clip-fault

# The change on the signed-off layout
# The ECO starts from the release ECO stage's database and writes only into its own folder.
CLIP_FLOW := $(CLIP)/flow
CLIP_ECO_SOURCES := eco/clip_hold/clip_eco.tcl $(HELD_FILES) flow/eco_check.tcl flow/extract.tcl \
                    scripts/clock_tree_check.tcl $(FLOW_COMMON) $(SDC)
# The frozen final, view and check targets, run on the change's folders
CLIP_MAKE := FLOW=$(CLIP_FLOW) CHECK_DIR=$(CLIP)/checks FAULT_DIR=$(CLIP)/faults \
             CHECK_FLOORPLAN_ODB=$(FLOW)/1_floorplan.odb SIGNOFF_DIR=build/signoff/privet_ec_clip \
             -o $(CLIP_FLOW)/eco/$(DESIGN).odb

.PHONY: clip-eco clip-final signoff-clip

$(eval $(call stamp,clip_eco,$(CLIP_ECO_SOURCES)))

clip-eco: $(CLIP_FLOW)/eco/$(DESIGN).odb

$(CLIP_FLOW)/eco/$(DESIGN).odb: $(STAMPS)/clip_eco.sha $(FLOW)/eco/$(DESIGN).odb
	mkdir -p $(CLIP_FLOW)/logs
	FLOW_DIR=$(CLIP_FLOW) $(OPENROAD) eco/clip_hold/clip_eco.tcl 2>&1 | tee $(CLIP_FLOW)/logs/clip_eco.log \
	  | grep -E "^(clip|held routing|eco check|stage|FLOW FAIL|Error|\[ERROR)|^corner|^(slow|typ|fast) "

# Final database, GDS and picture of the change
clip-final: clip-eco
	$(MAKE) $(CLIP_MAKE) final picture

# Full sign-off of the change: its layout and views, every project check and view check with
# their fault demonstrations on its layout, the patched RTL's reset simulation, and every
# check of the sign-off tool on its configuration, with the figures recorded
# The release's final database is the start of sign-off's frozen check.
signoff-clip: clip-synth clip-final final
	mkdir -p $(CLIP_FLOW)/logs
	status=0; \
	signoff run $(CLIP_SIGNOFF) -j $(THREADS) --record > $(CLIP_FLOW)/logs/signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) $(CLIP_MAKE) views || status=1; \
	$(MAKE) -k $(CLIP_MAKE) checks faults views-faults || status=1; \
	$(MAKE) -C $(CLIP_SRC) four-state || status=1; \
	wait $$signoff_job || status=1; \
	$(MAKE) $(CLIP_MAKE) port-budgets || status=1; \
	cat $(CLIP_FLOW)/logs/signoff.log; \
	exit $$status
