# Lyndon-CSB slice, ORFS design configuration

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = csb_slice
export DESIGN_NICKNAME = csb_slice

# synthesis
SLICE_RTL ?= $(filter-out %/csb_pkg.sv %/csb_top.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(PROJECT_DIR)/rtl/csb_pkg.sv $(SLICE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/csb_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
# The one-cycle loops run through small decoder, select and prefix modules.
# Flat synthesis lets ABC map across them, which took 97 ps off the commit loop.
export SYNTH_HIERARCHICAL = 0

# floorplan
# 52% starting utilization at CONTEXTS = 67: 2,089 sites by 276 rows of core.
# The row count puts the north core edge on the 48 nm M4 track grid.
export DIE_AREA = 0 0 114.966 76.68
export CORE_AREA = 1.08 1.08 113.886 75.6
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 6.048
export MACRO_ROWS_HALO_Y = 0.27

# placement
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export PLACE_DENSITY = 0.62
# Slews are repaired to 100 ps (33% under the 150 ps limit), the cap of the
# later ECO, wherever a buffer or a larger driver does it.
export SLEW_MARGIN = 33
export TNS_END_PERCENT = 100

# clock tree
# The tree is LVT BUFx12 throughout, for a short insertion delay that the top
# balances to. The flow's own repair after the tree is replaced by
# cts_repair.tcl, which first hangs the register files on the tree and reads
# the SDC again for the port budgets.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree is built on clk and ring_clk only, and each clock gate drives its
# flops directly. The stock tree put the gates on a tree of their own, 120 ps
# ahead of the flops at global route, so their enables missed setup by 60 ps.
# It also put three buffers under each gate, and with its non-default rule on
# 1,900 nets global routing could not remove its overflow.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -apply_ndr none -clk_nets {clk ring_clk}
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC_FILE = $(PROJECT_DIR)/constraints/csb_slice.sdc
# Hold is repaired 12 ps (the SDC's unit is ps) past the 5 ps uncertainty. The
# ECO adds 5 ps of hold uncertainty, and hold inside a block reads 4 to 6 ps
# worse in flat timing of both levels.
export HOLD_SLACK_MARGIN = 12

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/route_margins.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/route_slew.tcl
