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
