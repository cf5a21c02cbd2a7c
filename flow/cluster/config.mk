# ============================================================================
# config.mk : ORFS settings of the sdm_cluster top
# ============================================================================

CLUSTER_FLOW  := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT  := $(abspath $(CLUSTER_FLOW)/../..)
CLUSTER_BUILD ?= $(PROJECT_ROOT)/build/flow_cluster
TILE_VIEWS    ?= $(CLUSTER_BUILD)/abstract

export DESIGN_NAME     = sdm_cluster
export DESIGN_NICKNAME = sdm_cluster
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------
# CLUSTER_RTL comes from cluster.mk, which also stamps it.
ifeq ($(strip $(CLUSTER_RTL)),)
  $(error CLUSTER_RTL is empty: run the cluster through cluster.mk)
endif
export VERILOG_FILES   = $(CLUSTER_RTL)
export SDC_FILE        = $(CLUSTER_FLOW)/sdm_cluster.sdc
export CLUSTER_SDC     = $(CLUSTER_FLOW)/sdm_cluster.sdc

# The tile enters synthesis as a port-only module written from its LEF, and
# timing as its abstract's Liberty.
export ADDITIONAL_LEFS = $(TILE_VIEWS)/sdm_tile.lef
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/sdm_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/sdm_tile_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. The stock adder map
# (FAx1, HAxp5) and the ABC pass inside synth are left out, so that ABC maps
# the carry chains for delay at this clock.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = sdm_tile
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
include $(CLUSTER_BUILD)/outline.mk
export FOOTPRINT_TCL     = $(CLUSTER_FLOW)/floorplan.tcl
export PDN_TCL           = $(CLUSTER_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# The tiles are placed and fixed by floorplan.tcl. The macro placer only
# checks them, with the halo of the rows.
export MACRO_PLACE_HALO  = 1.08 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_TAPCELL_TCL   = $(CLUSTER_FLOW)/channels.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# After the tree, global routing overflowed in about 40 gcells under the
# fabric logic, where the FIFO and link buses meet the router, while the
# strip as a whole used 13.5% of its tracks (runs/cluster_cts_4.rst). A lower
# density everywhere lengthened the buses and made it worse
# (runs/cluster_place_6.rst), so placement is routability-driven instead and
# inflates only the cells in congested gcells.
export PRE_GLOBAL_PLACE_TCL  = $(CLUSTER_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/scan_stitch.tcl
# The link stages' regions (link_regions.tcl) break the placement improver:
# it moved cells across rows and left 2,328 site misalignments and 17
# overlaps (DPL-0033), so detailed placement runs without it.
export ENABLE_DPO          = 0
export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT     = 100
export HOLD_SLACK_MARGIN   = 10
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Horizontal tracks in the south strip are what the top runs short of. Under
# the fabric logic about 1,190 horizontal wires cross the strip at x = 690 um,
# and with 10% of M4 and M6 in reserve the two M5 strap columns there, whose
# via stacks block M4, overflowed by one track a gcell. M4 and M6 carry no
# cell pins, so they keep no reserve. Read by pre_global_place.tcl,
# flow/common/pre_global_route.tcl and the placement report's trial route.
export SDM_LAYER_ADJUSTMENTS = M2 0.20 M3 0.20 M4 0.00 M5 0.20 M6 0.00 M7 0.20
