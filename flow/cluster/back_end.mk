# ============================================================================
# back_end.mk : sdm_cluster settings from the clock tree to the GDS
# ============================================================================
# Stages after placement read this file as their design configuration, so a
# change here reruns nothing up to placement.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Clock tree and later stages
# ----------------------------------------------------------------------------
# The tree builder clocks the top's own registers and gates. The trunk to the
# tiles' clock pins and the delay that balances the top's registers to the
# tiles' port registers are built by post_cts.tcl, from the tile latencies
# that cluster-abstract writes. With the builder's default unbalance ratio,
# branches take equal shares of sinks, and the sparse link-stage registers
# hung on 200 um wires from the far branch, up to 130 ps late. A ratio of
# 1.0 lets each branch take the sinks nearest it.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list "BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" \
                                -root_buf BUFx24_ASAP7_75t_SL \
                                -macro_clustering_size 5 -macro_clustering_max_diameter 40 \
                                -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
                                -clustering_unbalance_ratio 1.0
export CLOCK_TRUNK_BUFFER     = BUFx24_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER     = BUFx2_ASAP7_75t_SL
export CLOCK_DELAY_MENU       = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
                                BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                                BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
# The trunk's wires as extracted on route 2 (median of its 11 nets, 90% on
# M4): 20.0 ohm/um and 0.102 fF/um. The balance aims 4 ps below the tiles'
# port registers, because the M5 estimate reads the top's own tree 2 to 5 ps
# earlier than extraction did.
export CLOCK_TRUNK_RC         = 2.00E-02 1.02E-01
export CLOCK_BALANCE_TARGET   = -4
export CLOCK_LEAF_EARLY       = 20
export CLOCK_LEAF_LATE        = 20
export TILE_LATENCY_FILES     = $(TILE_VIEWS)/sdm_tile_latency_slow.tcl $(TILE_VIEWS)/sdm_tile_latency_fast.tcl
export PRE_CTS_TCL            = $(CLUSTER_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Repair at global route keeps more setup margin than the tree's: the
# estimates read the top about 10 ps too well at SS (-10.1 ps in the
# cluster's router on route 1). Its hold margin is the tree's. It was 20 ps
# while the tile's views read hold about 15 ps too well at FF; the derated
# views read it 0.7 ps too badly (runs/tile_views_derated.rst), and on them
# the 20 ps margin put 4,964 hold buffers in at global route (route 8), 1,400
# of them on scan inputs in one 40 x 23 um corner of the south strip, where
# the detailed router then spent an hour on one worker.
export SDM_GRT_HOLD_MARGIN    = 10
export SDM_GRT_SETUP_MARGIN   = 15

# Route 1 broke the 0.32 ns slew limit on 305 pins at SS after extraction,
# where the estimates had repaired them; the design repair after global
# route keeps 20% of the limit in hand.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
export POST_CTS_TCL           = $(CLUSTER_FLOW)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(CLUSTER_FLOW)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_FINAL_REPORT_TCL   = $(CLUSTER_FLOW)/layer_rc.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed tile's layout is merged into the cluster's GDS.
export ADDITIONAL_GDS         = $(TILE_GDS)
