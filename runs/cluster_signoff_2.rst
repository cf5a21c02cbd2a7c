==============================================================================
sdm_cluster sign-off 2: route 2 on the signed-off tile
==============================================================================

1 Run
==============================================================================

``signoff run signoff/sdm_cluster.toml --record`` (eight threads) judged
route 2 of the cluster (``runs/cluster_route_2.rst``) with the views of the
repaired tile route 6, after the tile's own run had passed
(``runs/tile_eco_3.rst``). The own checks (``make own-checks
own-revision-b``) then ran on the final netlists and SPEFs of both levels.

2 Result
==============================================================================

The verdict was:

.. code-block:: text

   SIGNOFF FAIL sdm_cluster (not signed off): 24 passed; failed: ir, clocks,
     levels; open: slack, electrical; not applicable: frozen, antenna,
     rebuilt, faults, record

The clock slew miss had no pending row, so it failed, and it is now
listed in ``signoff/pending``. The checks that do not pass are given in the
following table.

================  ==========================================================
Check             Finding
================  ==========================================================
slack             hold -17.9 ps at FF on 26 of 11,682 endpoints (TNS
                  -178.9 ps), -15.6 ps at TT on 16, -9.5 ps at SS on 3, in
                  func and shift, all from a tile's ``cfg_rsp_data`` output
                  to its link stage's response register
electrical        slew over 0.32 ns on 5 pins at SS (worst 0.350 ns at
                  ``g_link[4].u_stage.rsp_data[47]/D``) and 1 at TT
clocks            clock slew 96.8 ps at TT on
                  ``g_link[5].u_stage.rsp_valid/CLK`` (limit 60 ps)
ir, levels        pass; each failed only on its pending row, which had
                  nothing left to cover, and both rows are now removed
================  ==========================================================

Setup met at every corner in both modes (worst +45.2 ps), the port
buffers passed, DRC passed on the 357 of 1,782 windows that the command
sampled, LVS and the levels check passed, the power at TT is 318.1 mW, and the
static drop fell to 0.94% (VDD) and 0.89% (VSS) against the top's 1.4%,
from 1.61% and 1.72% on route 1. The 305 slew misses of route 1 fell to 5.

The own checks gave the following figures (flat across both levels,
extracted parasitics).

=====================================  ===============  ===============
Figure                                 SS               FF
=====================================  ===============  ===============
Insertion delay (limit 590 ps)         572.9 ps         419.7 ps
Skew over all clk_core sinks (100 ps)  146.6 ps         112.4 ps
Setup WNS, func                        +19.6 ps         +210.6 ps
Hold WNS, func and shift               -31.8 ps         -29.3 ps
Hold TNS, func and shift               -265.8 ps        -411.5 ps
Clock offset between levels (10 ps)    +38.9 ps         +5.0 ps
Revision B setup WNS                   -20.0 ps         +165.8 ps
Revision B setup TNS                   -825.3 ps        0
=====================================  ===============  ===============

The SLVT share is 7.5% in the tile and 4.4% in the cluster, the outline
checks pass (14 of 14), and the scan shift simulation passes on the tile's
8 chains and the cluster's 54.

3 Not checked
==============================================================================

The flat view puts the tiles' port registers at 457.6 ps at SS, where the
tree step, with the tile's latency file, read 489.6 ps; that difference
drives the offset at SS and was not traced. The flat read leaves 2,519
drivers without parasitics. The cluster has no repair stage on its routed
database yet, so the hold, slew and clock-slew misses above are not
repaired. A ``make cluster-final`` would now build the cluster again from
its tree, because the tile's views were written again from the repaired
tile after the cluster's tree was built on the views of route 6 before the
repair.
