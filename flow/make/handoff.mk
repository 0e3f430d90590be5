# hand-off to the chip
# This file is read before route.mk, row.mk and views.mk, so its prerequisites name the built files by their paths
# and not by the variables of those files.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(BUILD)/barbtail/views
HANDOFF_CORNERS := slow typ fast

.PHONY: handoff commit-views pin-table row-picture

# The folder is made afresh from the views and the GDS that make already holds, and the model is imported from
# the copy alone, so that a module it needs and the copy lacks stops the target.
handoff: views $(BUILD)/barbtail/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib verilog spef sdc doc/images model)
	cp $(BUILD)/barbtail/6_final.gds $(HANDOFF)/gds/barbtail.gds
	cp $(HANDOFF_VIEWS)/barbtail.lef $(HANDOFF)/lef/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/barbtail_$(corner).lib) $(HANDOFF)/lib/
	cp $(HANDOFF_VIEWS)/barbtail.v $(HANDOFF)/verilog/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/barbtail_$(corner).spef) $(HANDOFF)/spef/
	cp constraints/barbtail_func.sdc constraints/barbtail_shift.sdc $(HANDOFF)/sdc/
	cp doc/spec.rst doc/interface.rst doc/integration.rst doc/integration_pins.inc $(HANDOFF)/doc/
	cp doc/images/barbtail_row.png $(HANDOFF)/doc/images/
	cp model/barbtail_model.py $(HANDOFF)/model/
	cd $(HANDOFF)/model && python3 -B -E -s -c 'import barbtail_model'
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 -printf '%P\n' | LC_ALL=C sort | \
		xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

# committed views
# The abstract and the timing models of the released database are kept in views/, where the chip and the test row
# read them, and the pin table of the integration notes is written from that abstract.
commit-views: $(HANDOFF_VIEWS)/barbtail.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/barbtail_$(corner).lib)
	mkdir -p views
	cp $^ views/
	python3 flow/pin_table.py views/barbtail.lef doc/integration_pins.inc

pin-table:
	python3 flow/pin_table.py views/barbtail.lef doc/integration_pins.inc

# picture of the routed row
# Drawn at 4 um a pixel and shrunk to at most 800 pixels wide in 16 colours, like the macro's picture.
row-picture: doc/images/barbtail_row.png

doc/images/barbtail_row.png: $(BUILD)/barbtail_row/6_final.odb flow/row_picture.tcl
	mkdir -p $(@D) $(BUILD)/barbtail_row/reports
	PICTURE_DATABASE=$< PICTURE_FILE=$(BUILD)/barbtail_row/reports/picture.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit -threads 3 flow/row_picture.tcl
	convert $(BUILD)/barbtail_row/reports/picture.png -resize '800x>' -colors 16 $@
