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
