# clock and idle power
# The clock figure is the sign-off run's own, taken apart by the structure of the routed clock network. The idle
# figure comes from a simulation of the routed netlist with every port quiet after a frame.
POWER_DIR := $(BUILD)/power
SIGNOFF_POWER := $(BUILD)/signoff/barbtail
CLOCK_POWER_LIMIT_MW := 20.0

.PHONY: clock-power clock-power-bad

$(POWER_DIR)/network/clock_cells.tsv: $(BUILD)/barbtail/6_final.odb flow/power/clock_network.tcl
	@mkdir -p $(@D)
	DB=$< OUT=$(@D) $(OPENROAD) flow/power/clock_network.tcl > $(@D)/clock_network.log

clock-power: $(POWER_DIR)/network/clock_cells.tsv
	python3 checks/clock_power.py $(POWER_DIR)/network $(SIGNOFF_POWER)/power/instances.tsv \
		$(SIGNOFF_POWER)/activity/activity.tcl $(SIGNOFF_POWER)/report.json --limit-mw $(CLOCK_POWER_LIMIT_MW) \
		--out $(POWER_DIR)/clock_power.txt

# a network without its clock gates must be refused
clock-power-bad: $(POWER_DIR)/network/clock_cells.tsv
	@mkdir -p $(POWER_DIR)/ungated
	grep -v lgcp $< > $(POWER_DIR)/ungated/clock_cells.tsv
	cp $(POWER_DIR)/network/clock_sinks.tsv $(POWER_DIR)/ungated/
	! python3 checks/clock_power.py $(POWER_DIR)/ungated $(SIGNOFF_POWER)/power/instances.tsv \
		$(SIGNOFF_POWER)/activity/activity.tcl $(SIGNOFF_POWER)/report.json --limit-mw $(CLOCK_POWER_LIMIT_MW) \
		--out $(POWER_DIR)/ungated/clock_power.txt 2> $(POWER_DIR)/ungated/clock_power.log
	cat $(POWER_DIR)/ungated/clock_power.log
	grep -q 'has no clock gate' $(POWER_DIR)/ungated/clock_power.log

# idle power against release 1.0
# Release 1.0 drew 48.041 mW idle in run idle_1_0, measured by the same script on its routed database, and 1.1 may
# draw 30% of that. The frame average weighs the workload figure by the 13.7 ms that a strip computes in a 33.3 ms
# frame (262 x 1024 points at 6 cycles a point) and the idle figure by the rest.
IDLE_1_0_MW := 48.041
IDLE_SHARE := 0.30
IDLE_SPEF := $(SIGNOFF_POWER)/parasitics/typ_1p20V_25C.spef

.PHONY: idle-power idle-power-bad

idle-power: $(BUILD)/barbtail/6_final.odb $(BUILD)/barbtail/6_final.v
	checks/idle_power.sh $(BUILD)/barbtail/6_final.odb $(BUILD)/barbtail/6_final.v $(IDLE_SPEF) $(POWER_DIR)/idle
	python3 checks/frame_power.py $(SIGNOFF_POWER)/report.json $(POWER_DIR)/idle/idle_power.txt \
		--idle-limit-mw $$(python3 -c 'print(round($(IDLE_1_0_MW) * $(IDLE_SHARE), 3))') \
		--out $(POWER_DIR)/frame_power.txt

# an idle hold too short for a window of 1,000 core cycles must be refused
idle-power-bad: $(BUILD)/barbtail/6_final.odb $(BUILD)/barbtail/6_final.v
	! checks/idle_power.sh --bad-window $(BUILD)/barbtail/6_final.odb $(BUILD)/barbtail/6_final.v $(IDLE_SPEF) \
		$(POWER_DIR)/idle_bad > $(POWER_DIR)/idle_bad.log 2>&1
	tail -n 3 $(POWER_DIR)/idle_bad.log
	grep -q 'idle power FAILED' $(POWER_DIR)/idle_bad.log
