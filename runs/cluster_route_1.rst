==============================================================================
sdm_cluster route 1: detailed route and GDS
==============================================================================

1 Run
==============================================================================

The cluster of clock tree 5 (``runs/cluster_cts_5.rst``) was routed and
streamed with ``make cluster-final`` at eight threads, with the tile's
route 5 and its repair attempts running beside it. The GDS holds the layout
of tile route 5, merged by the flow (``ADDITIONAL_GDS``). The tile views
that the cluster was built on come from route 4, whose pins, outline and
timing at the ports are those of route 5 (route 5 changed only the tile's
grid under its SRAMs).

2 Result
==============================================================================

Global routing ended with no overflow, and the detailed router cleared its
markers in 17 passes:

.. code-block:: text

   15624 4262 3785 934 427 235 179 66 66 22 17 16 4 4 1 1 0

The figures are given in the following table.

=================================  ======================
Figure                             Route 1
=================================  ======================
Global route overflow              0 (12.2% of tracks)
Detailed route                     1 h 36 min, 17 passes
Router markers left                0
Wire length                        431,177 um
Vias                               341,096
Cells after repair                 27,566 (own, fill aside)
Final report with extraction       3 min 7 s
=================================  ======================

The flow's own drop analysis of the final report (supplies fed over the
M9 pins) read 0.59% on VDD and 4.78% (30.1 mV) on VSS. The VSS drop lies in
the top row of the south strip under ``u_tile1``, where the fabric logic
reaches west. The strip's M5 straps ended at the tiles' halo of 1.08 um,
0.51 um below that row's VSS rail at y = 22.671 um, so the rail met a strap
only in the channels, 132 um apart:

.. code-block:: text

   VSS M5 x303.18 y0.517-22.163           (route 1)
   VSS M5 x303.18 y0.517-22.797           (halo 0.54 um, grid only)
   VSS M2 rail y22.671

The grid's halo above and below the tiles is now 0.54 um
(``flow/cluster/pdn.tcl``). The grid alone was built again with it on this
floorplan and its straps reach the rail, but the cluster has not been
routed with it yet.

3 Not checked
==============================================================================

The layout sign-off of this route is recorded in
``runs/cluster_signoff_1.rst``. The route took longer than a cluster of
this size should, because the tile's router ran beside it for most of the
time.
