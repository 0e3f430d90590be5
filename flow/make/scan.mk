# scan shift through every chain
NETLIST ?= $(BUILD)/barbtail/6_final.v
SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_DAMAGED := $(BUILD)/scan/damaged

.PHONY: scan-shift scan-shift-bad

# the final stage writes the netlist beside its database
$(BUILD)/barbtail/6_final.v: $(BUILD)/barbtail/6_final.odb

scan-shift: $(NETLIST)
	checks/scan_shift.sh $(NETLIST)

# Two damaged copies must be refused for chain 3. One ties the SCD of its middle flop low, which the trace finds.
# The other leaves that flop's SCE open, which only the shift finds.
scan-shift-bad: $(NETLIST)
	@mkdir -p $(SCAN_DAMAGED)
	python3 checks/scan_chains.py $(NETLIST) --cells $(SCAN_CELLS) --order $(SCAN_DAMAGED)/order.txt
	python3 checks/scan_damage.py $(NETLIST) $(SCAN_DAMAGED)/order.txt $(SCAN_DAMAGED)/cut_chain.v --pin SCD
	! checks/scan_shift.sh $(SCAN_DAMAGED)/cut_chain.v > $(SCAN_DAMAGED)/cut_chain.log 2>&1
	cat $(SCAN_DAMAGED)/cut_chain.log
	grep -q '^scan chains: chain 3 ' $(SCAN_DAMAGED)/cut_chain.log
	python3 checks/scan_damage.py $(NETLIST) $(SCAN_DAMAGED)/order.txt $(SCAN_DAMAGED)/open_enable.v --pin SCE
	! checks/scan_shift.sh $(SCAN_DAMAGED)/open_enable.v > $(SCAN_DAMAGED)/open_enable.log 2>&1
	cat $(SCAN_DAMAGED)/open_enable.log
	grep -q '^scan shift: chain 3 FAILED' $(SCAN_DAMAGED)/open_enable.log
