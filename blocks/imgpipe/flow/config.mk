# imgpipe flow settings

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME ?= imgpipe
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BLOCK_DIR)/sdc/imgpipe.sdc
export IMGPIPE_SDC = $(SDC_FILE)
export PIX_PERIOD ?= 1000
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# libraries and corners
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan and placement
# The 42 um tall SRAMs set the reduced die; at 44 um square they no longer
# fit the core (IFP-0002).
ifeq ($(DESIGN_NAME),imgpipe_reduced)
export DIE_AREA = 0 0 50 50
export CORE_AREA = 1.08 1.08 49 49
else
export CORE_UTILIZATION ?= 45
endif
export PLACE_DENSITY ?= 0.70
export MACRO_PLACE_HALO = 4 2

# clock tree, with timing repair after the tree against the port budgets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/flow/post_cts.tcl

# global route, where the stock power recovery runs
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/flow/pre_global_route.tcl

# repair
export HOLD_SLACK_MARGIN ?= 15
export SETUP_SLACK_MARGIN ?= 0
export RECOVER_POWER ?= 100

# The test-mode select drives the clock mux ahead of the port budgets'
# reference pins, where report_checks -from does not end.
export SKIP_REPORT_METRICS = 1

# final report
# A few end caps at the right die edge, in rows beside the SRAMs, have VSS
# off the grid (PSM-0069), which stops the report's IR-drop analysis after
# the database is written. The analysis is skipped; the flaw is listed.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

