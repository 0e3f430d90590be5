export DESIGN_NAME = barbtail
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(BARBTAIL_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/barbtail_func.sdc
export SYNTH_HDL_FRONTEND = slang

# memories, with their slow and fast views
include $(PROJECT_DIR)/flow/srams.mk

# map for the slow corner, where the core clock has to close
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The area script maps for delay and gives faster logic here than the speed script. Its buffers are removed at the
# floorplan, and placement buffers the nets again.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# clock gating of register groups
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/barbtail/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8
