# ---------------------------------------------------------------------------
# config.mk : top-level ORFS settings for bvh_builder
# ---------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
BVH_BUILDER_FLOW := $(PROJECT_ROOT)/flow/bvh_builder

export DESIGN_NAME     = bvh_builder
export DESIGN_NICKNAME = bvh_builder
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow/bvh_builder

# ---------------------------------------------------------------------------
# Views of the hardened slice and the SRAMs
# ---------------------------------------------------------------------------
# The slice flow writes these one corner a session: from the routed slice
# into its results, or from the placed slice into place_views until the
# routed views exist.
SLICE_RESULTS      ?= $(PROJECT_ROOT)/build/flow/sort_slice/results/asap7/sort_slice/base
SLICE_VIEWS        ?= $(if $(wildcard $(SLICE_RESULTS)/sort_slice_slow.lib),$(SLICE_RESULTS),$(SLICE_RESULTS)/place_views)
SLICE_LEF          ?= $(SLICE_VIEWS)/sort_slice.lef
SLICE_SLOW_LIB     ?= $(SLICE_VIEWS)/sort_slice_slow.lib
SLICE_FAST_LIB     ?= $(SLICE_VIEWS)/sort_slice_fast.lib
SLICE_TYPICAL_LIB  ?= $(SLICE_VIEWS)/sort_slice_typical.lib

SRAM_MASTERS        = fakeram_256x128 fakeram7_64x256
SRAM_LEFS           = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS           = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS = $(SLICE_LEF) $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# The repaired slice's layout goes into the top's GDS.
SLICE_GDS          ?= $(PROJECT_ROOT)/build/flow/sort_slice/results/asap7/sort_slice/eco/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
BVH_BUILDER_RTL    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                      $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
BVH_BUILDER_SDC    ?= $(PROJECT_ROOT)/constraints/bvh_builder_func.sdc

export VERILOG_FILES = $(BVH_BUILDER_RTL)
export SDC_FILE      = $(BVH_BUILDER_SDC)

# The flow times scan_en as a switching input; sign-off holds it per mode.
export SCAN_EN_FREE  = 1

# ---------------------------------------------------------------------------
# Timing corners
# ---------------------------------------------------------------------------
# The slice has a view for each corner, the SRAMs a typical one for all.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_TYPICAL_LIB) $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# floorplan.py writes the outline and the placement of macros, pins and the
# monitor keep-out from the synthesized netlist.
BVH_BUILDER_FLOORPLAN ?= $(WORK_HOME)/floorplan
-include $(BVH_BUILDER_FLOORPLAN)/outline.mk

export FOOTPRINT_TCL       = $(BVH_BUILDER_FLOORPLAN)/pins_and_keepout.tcl
export MACRO_PLACEMENT_TCL = $(BVH_BUILDER_FLOORPLAN)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PRE_TAPCELL_TCL     = $(BVH_BUILDER_FLOW)/keepout_rows.tcl
export PDN_TCL             = $(BVH_BUILDER_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_replace.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Chains 0 to 7 pass through slices 0 to 3 as the RTL wires them, and the
# top's own core registers follow slice 3 to scan_out. Stitching leaves the
# slices' pins as synthesized, so the proofs see only scan_out change.
# Chains 8 and 9 end at the port.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(COMMON_DIR)/place_for_scan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS                   = core_clk 8 tail fab_clk 1 port tck 1 port

# Routability mode took global placement from 2 to 16 minutes and left
# worse slack, while the placement without it routed globally with no
# overflow. Congestion is judged at global route instead.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The slices' clock pins are held off the tree and fed from the root by
# buffers of their own, ahead of the top's registers by about their own
# insertion delay. On the tree builder's macro tree they were balanced by a
# chain of 88 delay buffers ahead of the register tree, which left every
# clock gate 290 ps ahead of its enable registers (-204 ps after the tree).
# The SRAMs join the register tree after it is built, as in the slice.
export EARLY_CLOCK_MACROS     = sort_slice
# Slew repair strings the slices' four clock buffers on one chain of
# repeaters, and slices 1 and 3 tapped it 80.1 and 101.5 ps ahead of the
# top's registers at SS (r23). Each slice pin is delayed by clock buffers to
# the top's mean arrival less the slice's mean register insertion delay,
# 291.3 ps at SS in the slice's clock report (r23).
export EARLY_CLOCK_INSERTION  = 291
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_L \
                                -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
                                -distance_between_buffers 30 -branching_point_buffers_distance 10
export REGISTER_TREE_MACROS   = fakeram_256x128 fakeram7_64x256
export CLOCK_MAX_WIRE_LENGTH  = 40

# The lead stays under 4% of the period, short of the 5% port-skew limit,
# because routing moves the tree's delays after it is set.
export PORT_CLOCK_LEAD        = 1
export PORT_CLOCK_LEAD_SHARE  = 0.04
export SCAN_REORDER           = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)
export PRE_CTS_TCL            = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Margins in ps; repair aims 20% under Liberty's slew limit.
export HOLD_SLACK_MARGIN      = 15
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_BUFFER_PERCENT    = 30
export SETUP_SLACK_MARGIN     = 10
export SLEW_MARGIN            = 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Hold repair at global route, on 5,000 endpoints within the 15 ps margin,
# inserted about two buffers a second and would have taken well over an
# hour. Repair after the tree has the same margin, and what routing moves is
# left to the sign-off figures and to repair on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_ARGS     = -verbose 1 -drc_report_iter_step 1
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(BVH_BUILDER_FLOW)/pre_final_report.tcl
