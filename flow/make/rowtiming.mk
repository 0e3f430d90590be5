# flat timing of the row
# The row is timed flat, every level's routed netlist with its own parasitics, and on the macro's Liberty views, and
# the slack of every chain path between neighbouring strips must agree within 50 ps at the slow and the fast corner.
# The defaults are the final files, and provisional ones may be given on the command line as for the row.
ROW_TIMING_MACRO_VIEWS ?= $(BUILD)/barbtail/views
ROW_TIMING_MACRO_NETLIST ?= $(ROW_TIMING_MACRO_VIEWS)/barbtail.v
ROW_TIMING_ROW_DATABASE ?= $(BUILD)/barbtail_row/6_final.odb
ROW_TIMING_ROW_NETLIST ?= $(BUILD)/barbtail_row/6_final.v
ROW_TIMING_ENV = BUILD=$(BUILD) ROW_TIMING_DIR=$(BUILD)/rowtiming ROW_TIMING_MACRO_VIEWS=$(ROW_TIMING_MACRO_VIEWS) \
	ROW_TIMING_MACRO_NETLIST=$(ROW_TIMING_MACRO_NETLIST) ROW_TIMING_ROW_DATABASE=$(ROW_TIMING_ROW_DATABASE) \
	ROW_TIMING_ROW_NETLIST=$(ROW_TIMING_ROW_NETLIST)
ROW_TIMING_INPUTS = $(ROW_TIMING_MACRO_NETLIST) $(ROW_TIMING_ROW_DATABASE) $(ROW_TIMING_ROW_NETLIST) \
	$(foreach corner,$(1),$(ROW_TIMING_MACRO_VIEWS)/barbtail_$(corner).spef) \
	$(foreach corner,$(2),$(ROW_TIMING_MACRO_VIEWS)/barbtail_$(corner).lib)

.PHONY: row-timing row-timing-bad

# the row's final stage writes its netlist with its database
$(ROW_TIMING_ROW_NETLIST): $(ROW_TIMING_ROW_DATABASE)

row-timing: $(call ROW_TIMING_INPUTS,slow fast,slow fast)
	$(ROW_TIMING_ENV) checks/row_timing.sh slow fast

# The bad input is the flat run at the slow corner held against the typical Liberty view, which the check must refuse.
row-timing-bad: $(call ROW_TIMING_INPUTS,slow,typ)
	! $(ROW_TIMING_ENV) ROW_TIMING_VIEWS_CORNER=typ checks/row_timing.sh slow
