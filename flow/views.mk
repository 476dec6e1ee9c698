# Privet-EC hand-off views

.PHONY: views

views: $(foreach corner,$(CORNERS_ALL),$(FLOW)/views/$(DESIGN)_$(corner).lib) \
       $(foreach mode,func shift,$(FLOW)/views/$(DESIGN)_$(mode).sdc)

# Hand-off views, one corner a session
$(FLOW)/views/$(DESIGN)_%.lib: $(STAMPS)/views.sha $(FLOW)/final/$(DESIGN).odb $(FLOW)/final/$(DESIGN)_slow.spef
	mkdir -p $(LOGS) $(FLOW)/views
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log | grep -E $(BACKEND_SHOW)

$(FLOW)/views/$(DESIGN)_%.sdc: $(STAMPS)/views.sha $(FLOW)/final/$(DESIGN).odb
	mkdir -p $(LOGS) $(FLOW)/views
	MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log | grep -E $(BACKEND_SHOW)

