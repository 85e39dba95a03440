# ---------------------------------------------------------------------------
# config.mk : sort slice ORFS configuration
# ---------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
SLICE_DIR := $(PROJECT_ROOT)/flow/sort_slice

export DESIGN_NAME     = sort_slice
export DESIGN_NICKNAME = sort_slice
export WORK_HOME       = $(PROJECT_ROOT)/build/flow/sort_slice

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/sort_slice_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The flow times scan_en as a switching input; sign-off holds it per mode.
export SCAN_EN_FREE    = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# floorplan.py writes the outline and the SRAM placement from the
# synthesized netlist before the floorplan stage runs.
FLOORPLAN_DIR := $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk

export MACRO_PLACEMENT_TCL  = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export POST_MACRO_PLACE_TCL = $(SLICE_DIR)/middle_gap.tcl
export PDN_TCL              = $(SLICE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_replace.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M5
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
# Pins are frozen on the south edge where the top was built on them. With
# every pin placed the flow skips its first placement, which the chains need
# for stitching by location, so place_for_scan.tcl places the cells first.
export FOOTPRINT_TCL                 = $(SLICE_DIR)/pin_places.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(COMMON_DIR)/place_for_scan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PLACE_DENSITY                 = 0.60

# Eight chains through every slice register, each closed by a lockup latch.
export SCAN_CHAINS = core_clk 8 latch

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The tree is built of BUFx12 on M4 and M5, whose wires set_rc.tcl estimates
# on M5. Timing is repaired in POST_CTS_TCL, after the SRAM clock pins are on
# the tree and the SDC is read again against the built tree.
# Clusters of at most 12 sinks within 20 um, and a buffer every 30 um of
# trunk, keep every clock pin under the 60 ps slew limit at typical: the
# stock clusters left leaf nets of 112 um in the SRAM channel (141 ps, r07).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_L \
                                -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
                                -distance_between_buffers 30 -branching_point_buffers_distance 10
export REGISTER_TREE_MACROS   = fakeram_256x64
# Clusters still joined registers in two gaps of the SRAM row, whose nets
# then ran round an SRAM (106 ps at typical after repair, r09). post_cts.tcl
# splits each such net by gap.
export CLOCK_GAP_SPLIT        = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)
export PRE_CTS_TCL            = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Margins in ps. The fakeram asks 50 ps of hold at every input, and sign-off
# times hold a few ps worse than the flow's estimate.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 10

# Repair aims 20% under Liberty's slew limit: the SRAM read-data mux, about
# 50 um long, passed repair at global route and read 362.7 ps against 320
# once extracted (r07).
export SLEW_MARGIN            = 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# A marker report after every iteration, so that a stall shows where it sits.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1
