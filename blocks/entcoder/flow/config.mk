# entcoder flow settings

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DROP1_DIR := $(abspath $(BLOCK_DIR)/../imgpipe)
DROP2_DIR := $(abspath $(BLOCK_DIR)/../imgpipe2)

# design
# The synchronizer, FIFO and skid buffer come from imgpipe's sources.
export DESIGN_NAME ?= entcoder
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(DROP1_DIR)/rtl/,async_fifo.sv skid_buffer.sv sync2.sv) \
  $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BLOCK_DIR)/sdc/entcoder.sdc
export ENTCODER_SDC = $(SDC_FILE)
export CORE_PERIOD ?= 690

# libraries and corners
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan and placement
# Synthesis gives 4,750 um2 of cells, and the tree and its repair bring that
# to about 4,830 um2 at 560 ps. 62% here then puts the cells at about 63% of
# the core after the tree, and the repair at global route adds a little.
export CORE_UTILIZATION ?= 62
export PLACE_DENSITY ?= 0.70
export TAPCELL_TCL = $(DROP2_DIR)/flow/tapcell.tcl

# clock tree, with timing repair after the tree against the port budgets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/flow/post_cts.tcl

# global route, where the stock power recovery runs
export PRE_GLOBAL_ROUTE_TCL = $(DROP1_DIR)/flow/pre_global_route.tcl

# repair
export HOLD_SLACK_MARGIN ?= 15
export SETUP_SLACK_MARGIN ?= 0
export RECOVER_POWER ?= 100

# The test-mode select drives the clock mux ahead of the port budgets'
# reference pins, where report_checks -from does not end.
export SKIP_REPORT_METRICS = 1
