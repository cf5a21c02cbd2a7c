# ============================================================================
# back_end.mk : sdm_tile settings from the clock tree to the GDS
# ============================================================================
# Stages after placement read this file as their design configuration, so a
# change here reruns nothing up to placement.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SLVT buffers and clusters of at most five clock gates cut the gated
# branches' insertion delay. The SRAM clock pins leave the tree before CTS
# and join the register tree after it, each behind its own buffer.
export PRE_CTS_TCL        = $(TILE_COMMON)/pre_cts.tcl
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets \
                            -buf_list "BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" \
                            -root_buf BUFx24_ASAP7_75t_SL \
                            -macro_clustering_size 5 -macro_clustering_max_diameter 40

# Each SRAM hangs on the tree through two buffers, one at the tap and one
# beside the SRAM, so that the wire between them, whose routed layer the
# estimate does not know, drives neither the tree nor the SRAM's 25 fF
# clock pin. That wire is charged 0.4 ps for each um in the first pass. The
# trim menu runs from the fastest cell to the slowest, as measured on an
# SRAM's clock pin.
export SRAM_CLOCK_BUFFER  = BUFx12_ASAP7_75t_SL
export SRAM_CLOCK_WIRE    = 0.4
export SRAM_CLOCK_MENU    = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                            BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx5_ASAP7_75t_SL \
                            BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_L \
                            BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L

# Register groups 10 ps or more from the mean at SS are moved or delayed,
# for a register spread of about 30 ps within the tile's 40 ps share. A
# moved gate or leaf buffer is charged 0.3 ps for each um of wire to its
# new tap.
export CLOCK_LEAF_LATE    = 10
export CLOCK_LEAF_EARLY   = 10
export CLOCK_LEAF_WIRE    = 0.3
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold uncertainty (8 ps) is in the SDC already, and flat timing at the top
# has read block hold 4 to 6 ps worse than the block alone, so 8 ps of margin
# is kept from the tree on.
export HOLD_SLACK_MARGIN  = 8

# Global route's estimates read the fast corner's wires slower than the
# extraction does: on route 5 the port paths' reference register (the mean
# arrival) came 12 ps earlier after routing and the capturing branch only 5,
# and the data path 8 ps faster, so scan_in[6] read +2.2 ps at global route
# and -12.9 ps at sign-off. Setup read about 11 ps better at global route
# than extracted. The repair at global route keeps that much more margin.
# A hold margin of 25 ps took 5,269 buffers there and left setup at -13.9 ps.
export SDM_GRT_HOLD_MARGIN  = 16
export SDM_GRT_SETUP_MARGIN = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(TILE_COMMON)/pre_global_route.tcl
export SDM_LAYER_ADJUSTMENTS = M2 0.55 M3 0.40 M4 0.20 M5 0.20 M6 0.20
