# hand-off views
# Each corner has its own extraction and its own timing session, and every view is read from the routed database.
VIEWS := $(BUILD)/barbtail/views
VIEWS_DATABASE := $(BUILD)/barbtail/6_final.odb
VIEWS_LOGS := $(BUILD)/barbtail/logs
VIEW_CORNERS := slow typ fast
VIEWS_ENV = VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS)

.PHONY: views
views: $(VIEWS)/barbtail.lef $(VIEWS)/barbtail.v $(VIEWS)/barbtail.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/barbtail_$(corner).spef $(VIEWS)/barbtail_$(corner).lib)

# abstract, netlist and constraints
$(VIEWS)/abstract.stamp: $(VIEWS_DATABASE) FORCE
	$(call stamp,$(VIEWS_DATABASE) flow/views_abstract.tcl flow/views_antenna.tcl,abstract)

$(VIEWS)/barbtail.lef $(VIEWS)/barbtail.v &: $(VIEWS)/abstract.stamp
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(OPENROAD) -log $(VIEWS_LOGS)/views_abstract.log flow/views_abstract.tcl

$(VIEWS)/barbtail.sdc: constraints/barbtail_func.sdc
	@mkdir -p $(@D)
	cp $< $@

# parasitics and Liberty at each corner
define view_corner
$(VIEWS)/parasitics_$(1).stamp: $(VIEWS_DATABASE) FORCE
	$$(call stamp,$(VIEWS_DATABASE) flow/views_parasitics.tcl,$(1))

$(VIEWS)/barbtail_$(1).spef: $(VIEWS)/parasitics_$(1).stamp
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_CORNER=$(1) $$(OPENROAD) -log $(VIEWS_LOGS)/views_parasitics_$(1).log flow/views_parasitics.tcl

$(VIEWS)/liberty_$(1).stamp: $(VIEWS)/barbtail_$(1).spef FORCE
	$$(call stamp,$(VIEWS_DATABASE) $(VIEWS)/barbtail_$(1).spef flow/views_liberty.tcl flow/views_derate.tcl \
		flow/checks.tcl constraints/barbtail_views.sdc,$(1))

$(VIEWS)/barbtail_$(1).lib: $(VIEWS)/liberty_$(1).stamp
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_CORNER=$(1) $$(OPENROAD) -log $(VIEWS_LOGS)/views_liberty_$(1).log flow/views_liberty.tcl
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# inside antenna shares of the committed abstract, quoted in the integration notes
# The damaged copy loses the gate area of one input that has inside wire, and the script must refuse it.
.PHONY: antenna-share antenna-share-bad
antenna-share: views/barbtail.lef
	python3 checks/antenna_share.py $<

antenna-share-bad: views/barbtail.lef
	@mkdir -p $(BUILD)/antenna
	perl -0pe 's/(PIN ahb_hwdata\[1\]\n(?:(?!  END).*\n)*?)\s*ANTENNAGATEAREA [^\n]*\n/$$1\n/' $< > $(BUILD)/antenna/damaged.lef
	! cmp -s $< $(BUILD)/antenna/damaged.lef
	! python3 checks/antenna_share.py $(BUILD)/antenna/damaged.lef 2> $(BUILD)/antenna/damaged.log
	cat $(BUILD)/antenna/damaged.log
	grep -q 'ahb_hwdata\[1\] has wire but no gate area' $(BUILD)/antenna/damaged.log
