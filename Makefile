PROJECT_DIR := $(CURDIR)
BUILD := build
NUM_CORES := 8
SIGNOFF := signoff

export PROJECT_DIR NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export QT_QPA_PLATFORM := offscreen

BARBTAIL_RTL = rtl/barbtail_pkg.sv $(filter-out rtl/barbtail_pkg.sv rtl/barbtail_row.sv,$(sort $(wildcard rtl/*.sv)))
ROW_RTL = $(BARBTAIL_RTL) rtl/barbtail_row.sv

.PHONY: all synth synth-row floorplan global-place place clock-tree clock-check clock-check-bad signoff release picture clock-picture mutants four-state throughput row-cut row-align row-link row-restart config-reset bench early check-floorplan check-floorplan-bad check-diodes check-diodes-bad ci test clean FORCE
.DELETE_ON_ERROR:
all: place

# content stamps
# A stamp holds the digests of a stage's inputs and is rewritten only when they change, so a stage reruns when the
# content of its inputs changes and never because of a file date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| $(PROJECT_DIR)/| |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
ORFS_WORK := $(PROJECT_DIR)/$(BUILD)/barbtail/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/barbtail/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/barbtail/config.mk \
	WORK_HOME=$(ORFS_WORK) BARBTAIL_RTL="$(BARBTAIL_RTL)"

synth: $(BUILD)/barbtail/1_synth.v

$(BUILD)/barbtail/synth.stamp: FORCE
	$(call stamp,$(BARBTAIL_RTL) flow/barbtail/config.mk flow/barbtail/synth.tcl flow/srams.mk constraints/barbtail_func.sdc,$(BARBTAIL_RTL))

$(BUILD)/barbtail/1_synth.v: $(BUILD)/barbtail/synth.stamp
	@mkdir -p $(BUILD)/barbtail/reports
	$(ORFS) clean_synth
	/usr/bin/time -f '1_synth took %e s' -o $(BUILD)/barbtail/reports/1_synth.time $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/barbtail/base/synth_stat.txt $(BUILD)/barbtail/reports/1_synth_stat.txt

# row synthesis, with barbtail as a black box
ROW_ORFS_WORK := $(PROJECT_DIR)/$(BUILD)/barbtail_row/orfs
ROW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/barbtail_row/config.mk \
	WORK_HOME=$(ROW_ORFS_WORK) ROW_RTL="$(ROW_RTL)"

synth-row: $(BUILD)/barbtail_row/1_synth.v

$(BUILD)/barbtail_row/synth.stamp: FORCE
	$(call stamp,$(ROW_RTL) flow/barbtail_row/config.mk flow/srams.mk constraints/barbtail_row_func.sdc,$(ROW_RTL))

# The netlist is taken before ORFS links it, since the black boxes have no view yet. Their parameter lists go,
# because the netlist readers of OpenROAD take none and the instances keep their defaults.
ROW_NETLIST := $(ROW_ORFS_WORK)/results/ihp-sg13g2/barbtail_row/base/1_2_yosys.v

$(BUILD)/barbtail_row/1_synth.v: $(BUILD)/barbtail_row/synth.stamp
	$(ROW_ORFS) clean_synth
	$(ROW_ORFS) $(ROW_NETLIST)
	perl -0pe 's/\bbarbtail #\(.*?\n\s*\) (\w+) \(/barbtail $$1 (/gs' $(ROW_NETLIST) > $@

# physical stages
# Each stage reads the database of the one before and writes its own, so any stage can restart from its input.
STAGE_COMMON := flow/load.tcl flow/routing.tcl flow/checks.tcl flow/report.tcl constraints/barbtail_func.sdc \
	constraints/barbtail_flow.sdc
# The stages run on a fixed number of threads, because placement and routing repeat exactly only at a fixed count.
# NUM_CORES sets the parallel jobs of the sign-off command and the simulations only.
FLOW_THREADS := 8
OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

define physical_stage
$(BUILD)/barbtail/$(1).stamp: $(2) $(4) FORCE
	$$(call stamp,$(2) flow/barbtail/$(3).tcl $(4) $(STAGE_COMMON),$(FLOW_THREADS))

$(BUILD)/barbtail/$(1).odb: $(BUILD)/barbtail/$(1).stamp
	@mkdir -p $(BUILD)/barbtail/logs $(BUILD)/barbtail/reports
	STAGE=$(1) STAGE_INPUT=$(2) BUILD_DIR=$(BUILD)/barbtail \
		/usr/bin/time -f '$(1) took %e s' -o $(BUILD)/barbtail/reports/$(1).time \
		$(OPENROAD) -log $(BUILD)/barbtail/logs/$(1).log flow/barbtail/$(3).tcl
	@cat $(BUILD)/barbtail/reports/$(1).time
endef

$(eval $(call physical_stage,2_1_floorplan,$(BUILD)/barbtail/1_synth.v,floorplan))
$(eval $(call physical_stage,2_2_pins,$(BUILD)/barbtail/2_1_floorplan.odb,pins))
$(eval $(call physical_stage,2_3_scan,$(BUILD)/barbtail/2_2_pins.odb,scan))
$(eval $(call physical_stage,2_4_grid,$(BUILD)/barbtail/2_3_scan.odb,grid))
$(eval $(call physical_stage,3_1_global_place,$(BUILD)/barbtail/2_4_grid.odb,global_place))
$(eval $(call physical_stage,3_2_place,$(BUILD)/barbtail/3_1_global_place.odb,place))
CLOCK_PROCS := flow/clock_arrivals.tcl flow/clock_edit.tcl
$(eval $(call physical_stage,4_1_clock_tree,$(BUILD)/barbtail/3_2_place.odb,clock_tree,$(CLOCK_PROCS)))
$(eval $(call physical_stage,4_2_clock_balance,$(BUILD)/barbtail/4_1_clock_tree.odb,clock_balance,$(CLOCK_PROCS)))
$(eval $(call physical_stage,4_3_repair,$(BUILD)/barbtail/4_2_clock_balance.odb,repair,$(CLOCK_PROCS)))

floorplan: $(BUILD)/barbtail/2_4_grid.odb
global-place: $(BUILD)/barbtail/3_1_global_place.odb
place: $(BUILD)/barbtail/3_2_place.odb
clock-tree: $(BUILD)/barbtail/4_3_repair.odb

# routing, views and the row
include $(sort $(wildcard flow/make/*.mk))

# picture of the routed macro for the README
# The picture shows the floorplan of the routed macro, the cells and memories without any net, at 2.5 um a pixel,
# with a box round each pin group drawn by ImageMagick (Debian package imagemagick) in 32 colours.
picture: doc/images/barbtail_routed.png

doc/images/barbtail_routed.png: $(BUILD)/barbtail/6_final.odb flow/picture.tcl flow/picture_pins.py
	mkdir -p $(@D)
	PICTURE_DATABASE=$< PICTURE_FILE=$(BUILD)/barbtail/reports/picture.png PICTURE_SCALE=2.5 \
		PICTURE_PINS=$(BUILD)/barbtail/reports/picture_pins.txt QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	python3 flow/picture_pins.py $(BUILD)/barbtail/reports/picture.png $(BUILD)/barbtail/reports/picture_pins.txt $@

# picture of the clock nets for the specification, at 3 um a pixel, scaled to 560 pixels in 16 colours
clock-picture: doc/images/barbtail_clock.png

doc/images/barbtail_clock.png: $(BUILD)/barbtail/6_final.odb flow/clock_picture.tcl
	mkdir -p $(@D)
	PICTURE_DATABASE=$< PICTURE_FILE=$(BUILD)/barbtail/reports/clock_picture.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/clock_picture.tcl
	convert $(BUILD)/barbtail/reports/clock_picture.png -resize 560x -colors 16 $@

# floorplan and scan targets
PLACED_DATABASE := $(BUILD)/barbtail/3_2_place.odb

check-floorplan: $(PLACED_DATABASE)
	FLOORPLAN_DATABASE=$(BUILD)/barbtail/2_1_floorplan.odb PLACED_DATABASE=$(PLACED_DATABASE) \
		$(OPENROAD) flow/check_floorplan.tcl

# A damaged copy moves one chain pin off its twin, turns a memory to face the edge and cuts a chain, and the check
# must refuse it.
check-floorplan-bad: $(PLACED_DATABASE)
	PLACED_DATABASE=$(PLACED_DATABASE) DAMAGED_DATABASE=$(BUILD)/barbtail/damaged.odb \
		$(OPENROAD) flow/damage_floorplan.tcl
	! FLOORPLAN_DATABASE=$(BUILD)/barbtail/2_1_floorplan.odb PLACED_DATABASE=$(BUILD)/barbtail/damaged.odb \
		$(OPENROAD) flow/check_floorplan.tcl

# diodes beside the memory inputs and the gates that memories drive, on the final database; the database after the
# clock tree, which has none yet, must fail the check
check-diodes: $(BUILD)/barbtail/6_final.odb
	DIODE_DATABASE=$< $(OPENROAD) flow/check_diodes.tcl

check-diodes-bad: $(BUILD)/barbtail/4_3_repair.odb
	! DIODE_DATABASE=$< $(OPENROAD) flow/check_diodes.tcl

# netlist of a stage's database, for the scan shift
$(BUILD)/barbtail/%.v: $(BUILD)/barbtail/%.odb
	echo 'read_db $<; write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $@' | \
		$(OPENROAD) -log $(BUILD)/barbtail/logs/$*_netlist.log

# clock tree figures
# Insertion, skew and memory lead are measured on the routed database at each corner, in a session of its own.
# The placed database, which has no tree, must fail the check.
CLOCK_CHECK = CLOCK_DATABASE=$(1) CLOCK_SPEF=$(BUILD)/barbtail/views/barbtail_$(2).spef CLOCK_CORNER=$(2) \
	$(OPENROAD) -log $(BUILD)/barbtail/logs/clock_check_$(2).log checks/clock_tree.tcl

clock-check: $(BUILD)/barbtail/6_final.odb $(foreach corner,slow typ fast,$(BUILD)/barbtail/views/barbtail_$(corner).spef)
	status=0; \
	for corner in slow typ fast; do \
		$(call CLOCK_CHECK,$(BUILD)/barbtail/6_final.odb,$$corner) || status=1; \
	done; \
	exit $$status

clock-check-bad: $(PLACED_DATABASE) $(BUILD)/barbtail/views/barbtail_slow.spef
	! $(call CLOCK_CHECK,$(PLACED_DATABASE),slow)

# sign-off
SIGNOFF_RUN = $(SIGNOFF) run -j $(NUM_CORES)
EARLY_DATABASE := $(BUILD)/barbtail/3_2_place.odb

bench:
	$(SIGNOFF_RUN) signoff/barbtail.toml --only lock,design,bench --out $(BUILD)/signoff/barbtail.bench
	$(SIGNOFF_RUN) signoff/barbtail_row.toml --only lock,design,bench --out $(BUILD)/signoff/barbtail_row.bench

mutants:
	$(SIGNOFF_RUN) signoff/barbtail.toml --only coverage,mutants --out $(BUILD)/signoff/barbtail.mutants

four-state:
	checks/four_state.sh

throughput:
	checks/throughput.sh

row-cut:
	checks/row_cut.sh

row-align:
	checks/row_align.sh

row-link:
	checks/row_link.sh

row-restart:
	checks/row_restart.sh

# configuration crossing through a fabric reset, on config_cdc alone with the kit's model of the clock gate
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CONFIG_RESET_DIR := $(BUILD)/config_reset

config-reset:
	@mkdir -p $(CONFIG_RESET_DIR)
	iverilog -g2012 -s config_cdc_reset_tb -o $(CONFIG_RESET_DIR)/bench.vvp rtl/barbtail_pkg.sv rtl/config_cdc.sv \
		rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv tb/config_cdc_reset_tb.sv $(CELL_MODELS)/sg13g2_stdcell.v \
		$(CELL_MODELS)/sg13g2_udp.v 2> $(CONFIG_RESET_DIR)/iverilog.log || \
		{ grep -v 'ifnone with an edge-sensitive path' $(CONFIG_RESET_DIR)/iverilog.log; exit 1; }
	vvp -n $(CONFIG_RESET_DIR)/bench.vvp > $(CONFIG_RESET_DIR)/bench.log; status=$$?; cat $(CONFIG_RESET_DIR)/bench.log; \
		test $$status -eq 0 && grep -qx 'config reset PASS' $(CONFIG_RESET_DIR)/bench.log

early: $(EARLY_DATABASE) $(BUILD)/barbtail_row/1_synth.v
	$(SIGNOFF_RUN) signoff/barbtail.toml --early $(EARLY_DATABASE) --out $(BUILD)/signoff/barbtail.early
	$(SIGNOFF_RUN) signoff/barbtail_row.toml --early $(BUILD)/barbtail_row/1_synth.v --out $(BUILD)/signoff/barbtail_row.early

# verdict of a sign-off report
VERDICT = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])'

# whole sign-off
# Every level is rebuilt from the RTL through its GDS and views, each configuration is run whole, and then the
# project's own checks run on the final databases. The row's run reads the macro's verdict under build/signoff.
signoff: $(BUILD)/barbtail/6_final.gds views $(BUILD)/barbtail_row/6_final.gds
	-$(SIGNOFF_RUN) signoff/barbtail.toml
	-$(SIGNOFF_RUN) signoff/barbtail_row.toml
	status=0; \
	$(MAKE) --no-print-directory -k scan-shift clock-check row-timing check-row four-state throughput config-reset \
		row-cut row-align row-link row-restart clock-power idle-power antenna-share check-diodes || status=1; \
	$(MAKE) --no-print-directory -k scan-shift-bad clock-check-bad row-timing-bad check-row-bad clock-power-bad \
		idle-power-bad antenna-share-bad check-diodes-bad || status=1; \
	for level in barbtail barbtail_row; do \
		verdict=$$($(VERDICT) $(BUILD)/signoff/$$level/report.json) || verdict=missing; \
		echo "$$level $$verdict"; \
		case "$$verdict" in PASS|OPEN) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# release check
# The sign-off command's release bars, under which nothing may be open, on the databases that make signoff built.
# Each level writes to a folder of its own, so that the row's run still reads the macro's verdict of make signoff.
release:
	-$(SIGNOFF_RUN) signoff/barbtail.toml --release --out $(BUILD)/signoff/barbtail.release
	-$(SIGNOFF_RUN) signoff/barbtail_row.toml --release --out $(BUILD)/signoff/barbtail_row.release
	status=0; \
	for level in barbtail barbtail_row; do \
		verdict=$$($(VERDICT) $(BUILD)/signoff/$$level.release/report.json) || verdict=missing; \
		echo "$$level release $$verdict"; \
		[ "$$verdict" = PASS ] || status=1; \
	done; \
	exit $$status

ci:
	bash .ci/run

test: ci

clean:
	rm -rf $(BUILD)/barbtail $(BUILD)/barbtail_row
