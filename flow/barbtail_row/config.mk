export DESIGN_NAME = barbtail_row
export PLATFORM = ihp-sg13g2

# The row holds four hardened barbtail instances, which synthesis keeps as black boxes.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(ROW_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/barbtail_row_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = barbtail
include $(PROJECT_DIR)/flow/srams.mk

export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
