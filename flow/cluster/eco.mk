# ============================================================================
# eco.mk : sdm_cluster settings of the repair on the routed database
# ============================================================================
# The repair stage reads this file as its design configuration, so a change
# here reruns only the repair and the stages after it.

include $(dir $(lastword $(MAKEFILE_LIST)))back_end.mk

# Repair on the routed database (flow/common/eco.tcl). On route 2 flat
# timing read the tile-to-link paths 11 ps worse at FF than sign-off did
# with the tile's timing views, so hold was repaired to 15 ps there. The
# derated views read those paths 0.7 ps worse than flat timing
# (runs/tile_views_derated.rst), and on them the 15 ps margin found 2,539
# endpoints below it after route 9 and ran into the buffer limit, so hold is
# repaired to the tree's 10 ps, the fast-corner floor below. The
# clock slew limit is 60 ps at TT, which sign-off alone checks. A slew set
# by a long wire hardly changes with the corner (100.6 ps at SS and 96.8 ps
# at TT on route 2), so clock pins over 55 ps at SS get a larger driver or,
# when far from it, repeaters. A BUFx24 reaching a pin 113 um away gave
# 96.8 ps at TT on route 2; as the slew of a wire grows with the square of
# its length, 60 um would give about 27 ps, which leaves room for a
# repeater weaker than BUFx24.
#
# The full reroute changes each net's neighbours. On route 4 with repair 2 it
# moved input pin slews by up to 47% (a 128 um wire on M2) and then by 32%
# and 26%, so wires over 100 um on M1 to M3 get repeaters every 70 um or
# less (half of the length that gave 331.6 ps gives about a quarter of its
# wire delay), and the slew repair keeps 25% below the limit (240 ps, which
# a 26% rise takes to 302 ps against 320 ps). The flow's own SLEW_MARGIN of
# 20% stays for the stages before routing.
export SDM_ECO_SDC            = $(CLUSTER_SDC)
export SDM_ECO_HOLD_MARGIN    = 10
export SDM_ECO_REPAIR_DESIGN  = 1
export SDM_ECO_CLOCK_SLEW     = 55
# Clock buffer inputs over 150 ps (the moved leaves of the tree step, 159 to
# 300 ps at their inputs on route 6) get the same repeaters.
export SDM_ECO_CLOCK_BUFFER_SLEW = 150
export SDM_ECO_CLOCK_SEGMENT  = 60
# The repeaters are BUFx12, the tree's own smaller buffer. As BUFx4, each
# took 41 to 46 ps at SS on its 60 um wire on route 4 with repair 3, and
# the two in front of u_w_fifo.rd_gray[0] made it the latest clk_core sink,
# 591.1 ps flat against the 590 ps insertion limit.
export SDM_ECO_CLOCK_REPEATER = BUFx12_ASAP7_75t_SL
export SDM_ECO_FULL_REROUTE   = 1
export SDM_ECO_SLEW_MARGIN    = 25
export SDM_ECO_LOW_METAL      = 100
export SDM_ECO_DATA_SEGMENT   = 70
# Endpoints under 10 ps of hold at the fast corner, judged in a session of
# that corner alone, get a delay buffer at the pin, in up to two passes: the
# full reroute changes the wires beside every net after that judgement.
export SDM_ECO_HOLD_FLOOR     = 10
export SDM_ECO_HOLD_PASSES    = 2
# The clock offset to the tiles is centred between the corners by moving the
# top's branch root west along the strip. A buffer in front of the root
# moved SS about twice as far as FF (route 7: +27.9 and +16.2 ps for
# BUFx4_ASAP7_75t_L), which left FF at -13.2 ps flat. The wire of a moved
# root delays both corners alike: routed trials on route 7 moved the offset
# by +28.9 ps (SS) and +27.8 ps (FF) at 60 um and +69.7 and +66.0 ps at
# 120 um, from -17.1 and -26.7 ps as built; 54 um is the interpolated
# centre (runs/cluster_root_shift.rst).
export SDM_ECO_OFFSET_ROOT    = clkbuf_top_root
export SDM_ECO_OFFSET_CELLS   =
export SDM_ECO_OFFSET_SHIFT   = -54
# The first repair keeps the resizer's setup and hold repair and swaps no
# threshold voltages; the second repair (patch.mk) sets these.
export SDM_ECO_OWN_CLOCK_PINS =
export SDM_ECO_VT_MARGIN      = 0
export SDM_ECO_VT_HOLD_GUARD  = 20
export SDM_ECO_REPAIR_TIMING  = 1
