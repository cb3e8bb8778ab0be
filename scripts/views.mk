# Hand-off views for chip integration, taken from the final layout

VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func scan_shift scan_capture mbist jtag

VIEW_FILES := $(VIEWS)/lichen_chip.gds $(VIEWS)/lichen_chip.lef $(VIEWS)/lichen_chip.v \
	$(VIEWS)/lichen_chip_physical.v $(foreach mode,$(VIEW_MODES),$(VIEWS)/lichen_chip_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lichen_chip_$(corner).lib $(VIEWS)/lichen_chip_$(corner).spef)

.PHONY: views pinout

views: $(VIEW_FILES)
	@echo "views in $(VIEWS)"

$(VIEWS)/views.stamp: $(BUILD)/6_final.gds FORCE
	@mkdir -p $(VIEWS)
	@$(STAMP) $(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/views.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)"

$(VIEWS)/lichen_chip.gds: $(VIEWS)/views.stamp
	@cp $(BUILD)/6_final.gds $@

# Abstract, netlists and the SDC of each mode, from one session
VIEW_COMMON := $(VIEWS)/lichen_chip.lef $(VIEWS)/lichen_chip.v $(VIEWS)/lichen_chip_physical.v \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/lichen_chip_$(mode).sdc) $(VIEWS)/lichen_chip_func_model.sdc

$(VIEW_COMMON) &: $(VIEWS)/views.stamp
	@echo "views: abstract, netlists and SDC"
	@$(call run,views,env VIEWS_DIR=$(VIEWS) VIEW_MODES="$(VIEW_MODES)" $(OPENROAD) flow/views.tcl)

# Parasitics and timing model of one corner, each in a session of its own
$(VIEWS)/lichen_chip_%.lib $(VIEWS)/lichen_chip_%.spef: $(VIEWS)/lichen_chip_func_model.sdc
	@echo "views: $* corner"
	@$(call run,views_$*,env VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)
	@grep "^views:" $(LOGS)/views_$*.log

# Pinout of the pad ring, which is fixed in the floorplan
pinout: $(BUILD)/2_floorplan.odb
	$(PYTHON) scripts/pinout.py --db $(BUILD)/2_floorplan.odb --output doc/pinout.rst
