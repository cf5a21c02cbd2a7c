==============================================================================
sdm_cluster route 4: tree 7 and the repair stage on the routed database
==============================================================================

1 Run
==============================================================================

The cluster was built from synthesis to GDS on placement 11 and tree 7
(``runs/cluster_place_11.rst``, ``runs/cluster_cts_7.rst``) with
``make cluster-route``, ``make cluster-eco`` and ``make cluster-final``
(eight threads from the tree on), on the views of the signed-off tile. The
run took 118 minutes to the routed database with another route beside it
for most of it, 49 minutes for the repair stage and 6 minutes for the GDS.
The settings of the repair stage moved from ``back_end.mk`` to their own
``eco.mk`` after the tree, global and detailed routes had run. Those stages
do not read them, so their content stamps were written again by hand
instead of building them a second time.

2 Detailed route
==============================================================================

Global route used 10.8% of the tracks with no overflow. The detailed route
went from 12,424 markers after the first pass to none after the tenth. Its
sixth pass stood 22 minutes on one worker of the main thread, which routed
a single net's maze search while the other threads waited.

3 Repair stage
==============================================================================

``flow/common/eco.tcl`` reads the routed database with its extracted
parasitics and the cluster's SDC, and repairs on those, with global-route
estimates on the nets that it changes (``flow/cluster/eco.mk``):

=============================  ==========================================
Step                           Result
=============================  ==========================================
Slew and capacitance           117 buffers, 20% slew margin
Clock pins over 55 ps at SS    28 pins; 2 drivers upsized, 12 repeaters
Hold repair to 15 ps           worst +11.6 ps on estimates
Cells added                    466 (20 resized)
Detailed route                 full reroute on the guides, 46 minutes,
                               12,645 markers after the first pass, none
                               at the end
=============================  ==========================================

The clock pins over 55 ps are the link stages' ungated registers (request
valid, response valid, credits), which placement 11 spreads along the
strip, and the reset synchronizer's first stage. The first trial of the
stage on route 2 routed only the changed nets and their neighbours. Its
first pass then left 12,938 markers, as many as a full route's, and the
router stopped on a scan enable pin without access (DRT-1231), so the
cluster's stage routes every net again on its guides and, should the
router stop on DRT-1231 again, frees the nets at that pin and retries.

4 Timing at the repair stage
==============================================================================

The repair stage's own reports, on OpenROAD's extraction before and after,
are given in the following table.

==============================  ============  ============
Figure (ps)                     Routed        Repaired and
                                              routed again
==============================  ============  ============
Setup WNS at SS                 +50.2         +52.7
Hold WNS at SS                  +29.2         +26.0
Hold WNS at FF                  -8.7          -12.7
Hold TNS at FF                  (32 ends)     -23.4 (2 ends)
==============================  ============  ============

The 32 misses on link stage 5's response registers are gone. Two new ones
are at registers whose clocks got a repeater: ``u_core_reset.sync_stage1/D``
(-12.7 ps) and ``u_w_fifo.rd_binary[0]/SI`` (-10.6 ps). The hold repair
saw them on estimates of the new clock wires, which came out later once
routed.

5 Sign-off
==============================================================================

The sign-off of this route, with the flat checks of both levels, is in
``runs/cluster_signoff_3.rst``. It confirms the two hold misses at FF
(-11.4 ps) and finds 5 clock pins over the slew limit at TT, worst
``u_core_reset.sync_stage1/CLK`` at 170.9 ps; the repair stage upsized the
wire buffers that drive them, where a repeater was needed.
