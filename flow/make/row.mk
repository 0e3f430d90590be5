# test row of four abutted instances
# The stages read the macro through the abstract and Liberty views committed in views/, as a chip would, and the
# stream takes the macro's built GDS. Other views may be given on the command line (make row-place
# BARBTAIL_LEF=... BARBTAIL_SLOW_LIB=... BARBTAIL_FAST_LIB=...).
ROW_BUILD := $(BUILD)/barbtail_row
BARBTAIL_LEF ?= views/barbtail.lef
BARBTAIL_SLOW_LIB ?= views/barbtail_slow.lib
BARBTAIL_FAST_LIB ?= views/barbtail_fast.lib
BARBTAIL_GDS ?= $(BUILD)/barbtail/6_final.gds
export BARBTAIL_LEF BARBTAIL_SLOW_LIB BARBTAIL_FAST_LIB

.PHONY: row-floorplan row-place row-route row-gds check-row check-row-bad

ROW_VIEWS = $(BARBTAIL_LEF) $(BARBTAIL_SLOW_LIB) $(BARBTAIL_FAST_LIB)
ROW_COMMON := flow/barbtail_row/load.tcl flow/barbtail_row/checks.tcl flow/barbtail_row/repair.tcl flow/routing.tcl \
	flow/checks.tcl flow/report.tcl constraints/barbtail_row_func.sdc
ROW_OPENROAD = openroad -no_init -no_splash -exit -threads 3

define row_stage
$(ROW_BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) flow/barbtail_row/$(3).tcl $(ROW_COMMON) $(ROW_VIEWS),3)

$(ROW_BUILD)/$(1).odb: $(ROW_BUILD)/$(1).stamp
	@mkdir -p $(ROW_BUILD)/logs $(ROW_BUILD)/reports
	STAGE=$(1) STAGE_INPUT=$(2) BUILD_DIR=$(ROW_BUILD) \
		/usr/bin/time -f '$(1) took %e s' -o $(ROW_BUILD)/reports/$(1).time \
		$(ROW_OPENROAD) -log $(ROW_BUILD)/logs/$(1).log flow/barbtail_row/$(3).tcl
	@cat $(ROW_BUILD)/reports/$(1).time
endef

$(eval $(call row_stage,2_1_floorplan,$(ROW_BUILD)/1_synth.v,floorplan))
$(eval $(call row_stage,2_2_pins,$(ROW_BUILD)/2_1_floorplan.odb,pins))
$(eval $(call row_stage,2_3_grid,$(ROW_BUILD)/2_2_pins.odb,grid))
$(eval $(call row_stage,3_1_place,$(ROW_BUILD)/2_3_grid.odb,place))
$(eval $(call row_stage,4_1_clock_tree,$(ROW_BUILD)/3_1_place.odb,clock_tree))
$(eval $(call row_stage,5_1_global_route,$(ROW_BUILD)/4_1_clock_tree.odb,global_route))
$(eval $(call row_stage,5_2_detail_route,$(ROW_BUILD)/5_1_global_route.odb,detail_route))
$(eval $(call row_stage,6_final,$(ROW_BUILD)/5_2_detail_route.odb,final))

row-floorplan: $(ROW_BUILD)/2_3_grid.odb
row-place: $(ROW_BUILD)/3_1_place.odb
row-route: $(ROW_BUILD)/5_2_detail_route.odb
row-gds: $(ROW_BUILD)/6_final.gds

# stream
# The GDS needs the macro's own GDS, so it is a step of its own after 6_final.odb.
ROW_STREAM_INPUTS := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py

$(ROW_BUILD)/6_final_gds.stamp: $(ROW_BUILD)/6_final.odb $(BARBTAIL_GDS) FORCE
	$(call stamp,$(ROW_BUILD)/6_final.odb $(BARBTAIL_GDS) $(BARBTAIL_LEF) flow/barbtail_row/stream.tcl $(ROW_STREAM_INPUTS),gds)

$(ROW_BUILD)/6_final.gds: $(ROW_BUILD)/6_final_gds.stamp
	BUILD_DIR=$(ROW_BUILD) BARBTAIL_GDS=$(BARBTAIL_GDS) $(ROW_OPENROAD) flow/barbtail_row/stream.tcl

# row floorplan check
# The damaged copy moves u_strip2 one site east, drops the pin of one port and lifts a chain end one track, and the
# check must refuse it.
check-row: $(ROW_BUILD)/3_1_place.odb
	ROW_DATABASE=$< $(ROW_OPENROAD) flow/check_row.tcl

check-row-bad: $(ROW_BUILD)/3_1_place.odb
	ROW_DATABASE=$< DAMAGED_DATABASE=$(ROW_BUILD)/damaged.odb $(ROW_OPENROAD) flow/barbtail_row/damage.tcl
	! ROW_DATABASE=$(ROW_BUILD)/damaged.odb $(ROW_OPENROAD) flow/check_row.tcl

# strict antenna deck on the row's GDS
# The kit's antenna deck takes a net as protected if a diode or driver joins it on any layer, so a gate that sees
# a long wire before its driver joins passes. The strict copy, made at run time, zeroes a layer's ratio only where
# a diffusion joins the gate by that layer. The bad input is a small GDS of checks/antenna_case.py with a gate on a
# 60 um2 plate whose diffusion joins only through Metal2: the kit's deck passes that gate, the strict one must not.
# KLayout writes a relative report path beside the input, so the reports are given absolute paths.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA := $(BUILD)/antenna/strict_antenna.drc
ANTENNA_GDS ?= $(ROW_BUILD)/6_final.gds
ANTENNA_TOP ?= barbtail_row

.PHONY: antenna-strict antenna-strict-bad
$(STRICT_ANTENNA): $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

antenna-strict: $(STRICT_ANTENNA) $(ANTENNA_GDS)
	klayout -b -r $(STRICT_ANTENNA) -rd input=$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOP) \
		-rd report=$(abspath $(BUILD))/antenna/$(ANTENNA_TOP)_strict.lyrdb > $(BUILD)/antenna/$(ANTENNA_TOP)_strict.log 2>&1
	python3 checks/antenna_strict.py $(BUILD)/antenna/$(ANTENNA_TOP)_strict.lyrdb

antenna-strict-bad: $(STRICT_ANTENNA)
	python3 checks/antenna_case.py $(BUILD)/antenna/case.gds
	klayout -b -r $(ANTENNA_DECKS)/antenna.drc -rd input=$(BUILD)/antenna/case.gds -rd topcell=antenna_case \
		-rd report=$(abspath $(BUILD))/antenna/case_kit.lyrdb > $(BUILD)/antenna/case_kit.log 2>&1
	klayout -b -r $(STRICT_ANTENNA) -rd input=$(BUILD)/antenna/case.gds -rd topcell=antenna_case \
		-rd report=$(abspath $(BUILD))/antenna/case_strict.lyrdb > $(BUILD)/antenna/case_strict.log 2>&1
	python3 checks/antenna_strict.py $(BUILD)/antenna/case_kit.lyrdb > $(BUILD)/antenna/case_kit.txt; test $$? -eq 1
	python3 checks/antenna_strict.py $(BUILD)/antenna/case_strict.lyrdb > $(BUILD)/antenna/case_strict.txt; test $$? -eq 1
	cat $(BUILD)/antenna/case_strict.txt
	grep -q '^  Ant.b_Metal1: 1$$' $(BUILD)/antenna/case_kit.txt
	grep -q '^  Ant.b_Metal1: 2$$' $(BUILD)/antenna/case_strict.txt
