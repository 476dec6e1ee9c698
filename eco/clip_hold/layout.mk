# Engineering change 1, receive clip hold, on the release 1.2 layout

# These targets run at commit e02206c, whose Makefile includes this file's rules from
# clip.mk and whose release stages build the release 1.2 layout that the ECO script
# expects. From release 1.3 on the layout is another, and no target here is included.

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
