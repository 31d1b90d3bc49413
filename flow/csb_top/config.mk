# Lyndon-CSB top, ORFS design configuration

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export NUM_CORES = 8
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = csb_top
export DESIGN_NICKNAME = csb_top

# slice views, written from the slice's database by slice_views.tcl
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/top/slice_views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/csb_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/csb_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/csb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/csb_slice_fast.lib

# synthesis
# The top's own modules only. csb_slice comes from its Liberty view, and the
# slice's files would name SRAMs that the top does not load.
TOP_MODULES = csb_top csb_ingress csb_place_steer csb_pipe_stage csb_skid_buffer csb_merge \
    csb_round_robin csb_slice_switch csb_prefix_or csb_ring_node csb_top_regs csb_sync csb_reset_sync
TOP_RTL ?= $(foreach m,$(TOP_MODULES),$(PROJECT_DIR)/rtl/$(m).sv)
export VERILOG_FILES = $(PROJECT_DIR)/rtl/csb_pkg.sv $(TOP_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/csb_top.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111
# The port registers and the copies of the core reset synchronizer keep their
# modules whole. Synthesis would merge the copies into one, and floorplan.tcl
# fences the port registers by instance name, which flat gates do not carry.
# slang names each module after the instance that it elaborates.
KEPT_RESET_SYNCS = u_core_reset_sync u_west_reset_sync u_north_reset_sync u_east_reset_sync
KEPT_SKIDS = $(foreach i,0 1 2 3,u_place_steer.g_stream[$(i)].u_north_skid u_ingress.g_verify[$(i)].u_skid) \
    u_ingress.u_open_skid u_cmpl0_merge.u_output u_cmpl1_merge.u_output u_poison_merge.u_output
export SYNTH_KEEP_MODULES = $(foreach path,$(KEPT_RESET_SYNCS),csb_reset_sync$$csb_top.$(path)) \
    $(foreach path,$(KEPT_SKIDS),csb_skid_buffer$$csb_top.$(path))

# floorplan
# Four slices and three channels across, two slice rows and the spine up, and a
# margin at each edge for the ports and their registers.
# The acks' registers sit in the north margin, whose 4.5 um overflowed at
# global route (run 104), so it is 10 um deep. The centre channel carries the
# acks down to the spine and is 11.8 um, which stays under 12 on the placement grid, the others 10.
export TOP_CHANNEL = 10
export TOP_CENTRE_CHANNEL = 11.8
export TOP_SPINE = 90
export TOP_MARGIN_X = 8
export TOP_MARGIN_SOUTH = 4.5
export TOP_MARGIN_NORTH = 10
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_VIEWS)/csb_slice.lef 2>/dev/null)
TOP_WIDTH := $(shell awk 'BEGIN {printf "%.3f", 2 * $(TOP_MARGIN_X) + 4 * $(word 1,$(SLICE_SIZE)) + 2 * $(TOP_CHANNEL) + $(TOP_CENTRE_CHANNEL)}')
TOP_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", $(TOP_MARGIN_SOUTH) + $(TOP_MARGIN_NORTH) + 2 * $(word 2,$(SLICE_SIZE)) + $(TOP_SPINE)}')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN {printf "%.3f %.3f", $(TOP_WIDTH) - 1.08, $(TOP_HEIGHT) - 1.08}')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_blockages.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/io_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/place_scan_stitch.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export PLACE_DENSITY = 0.60
# Setup is repaired on the legal placement too, as in the slice: without it
# the merges' output registers miss by 86 ps at placement.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
# Over the slices only M7 is open, and it runs north and south. The placer's
# congestion estimate spreads each long net's demand over its whole box, so it
# finds overflow on every slice and inflates cells without end, for routes
# that really take the spine. The top's cells fill about 5% of its free area.
export GPL_ROUTABILITY_DRIVEN = 0
export SLEW_MARGIN = 33
export TNS_END_PERCENT = 100

# clock tree
# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired there.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
# Hold is repaired 12 ps past the SDC's 5 ps (the unit is ps, not ns). The ECO
# raises hold uncertainty to 10 ps, and flat timing reads hold 4 to 6 ps worse
# than the slices' own views.
export HOLD_SLACK_MARGIN = 12

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
# The flow's repairs at global routing run in route_repair.tcl, after the
# north branch is balanced on global-routing parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl
# Overflow left after the router's own iterations is reported, not fatal, so
# that detailed routing can show whether it is real.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# Detailed routing stops after 20 passes and reports what is left.
export DETAILED_ROUTE_END_ITERATION = 20

# layout
# The slices' layout comes from their routed GDS, once it exists.
SLICE_GDS = $(PROJECT_DIR)/build/slice/results/asap7/csb_slice/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))
