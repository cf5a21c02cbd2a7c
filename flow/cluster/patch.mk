# ============================================================================
# patch.mk : sdm_cluster settings of the second repair on the routed database
# ============================================================================
# The second repair runs eco.tcl in the flow variant "patch" on the first
# repair's result (cluster.mk copies 5_4_eco.odb there as 5_3_fillcell.odb).
# It changes only what sign-off of the first repair found (sign-off 11 of
# route 9 with repair 11, runs/cluster_eco_11.rst), so that the router goes
# over the changed nets and their neighbours alone:
#
# - Setup at SS: 11 endpoints missed by up to 12.0 ps, the enable of
#   g_link[0]'s request gate from u_router.beat_tile[0] and the store-data
#   inputs of tiles 3 and 4, whose paths hold chains of RVT hold buffers.
#   The cells on the paths of every endpoint under 10 ps get their SLVT twins,
#   which keep outline, pins and wires (vt_swap.tcl). On sign-off 11's
#   database and extraction this swapped 554 cells and left +10.0 ps at SS,
#   with hold at FF unchanged (-8.7 ps, on other paths).
# - Hold at FF: 30 endpoints missed by up to 8.7 ps, the response registers
#   of g_link[5] fed from tile 5 (setup slack 634 ps at SS) and two scan
#   inputs. The fast-corner stage puts delay buffers in front of every
#   endpoint under 10 ps, judged alone at that corner; the resizer's own
#   hold repair stays off (it read 1,063 endpoints under its margin on its
#   estimates in the first repair and ran into the buffer limit).
# - Port skew of clk_core at FF: u_router.beats_left[5], the last register of
#   a scan chain and so a port register, arrives at 418.2 ps against the
#   port registers' mean of 357.1 ps (limit 55.6 ps) behind clkbuf_leaf_22,
#   which the tree's long-wire buffers and the first repair's two clock
#   repeaters put 80 ps after the mean. It gets a clock buffer of its own fed
#   from the leaf's input net (eco.tcl's own clock buffer), about 20 ps
#   earlier; its own paths keep 47 ps or more of hold at FF and 276 ps of
#   setup at SS.
#
# The slew repair, the long-wire and clock repeaters and the offset root stay
# as the first repair left them.

include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

export SDM_ECO_REPAIR_DESIGN  = 0
export SDM_ECO_CLOCK_SLEW     = 0
export SDM_ECO_LOW_METAL      = 0
export SDM_ECO_OFFSET_CELLS   =
export SDM_ECO_OFFSET_SHIFT   = 0
export SDM_ECO_FULL_REROUTE   = 0
export SDM_ECO_REPAIR_TIMING  = 0
export SDM_ECO_VT_MARGIN      = 10
export SDM_ECO_VT_HOLD_GUARD  = 20
export SDM_ECO_OWN_CLOCK_PINS = u_router.beats_left[5]$$_DFFE_PP_/CLK
export SDM_ECO_HOLD_FLOOR     = 10
export SDM_ECO_HOLD_PASSES    = 2

# The router's passes over the changed nets sat at 316 markers from pass 7 to
# its last, pass 64 (29 minutes in all), on wires that it keeps; the stage's
# marker rounds free the nets that the markers name and those beside them,
# so the passes end at 12.
export DETAILED_ROUTE_END_ITERATION = 12
