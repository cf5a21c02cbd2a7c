==============================================================================
sdm_cluster route 2: new stitch and grid, hold in rounds, tree on route 6
==============================================================================

1 Run
==============================================================================

The cluster was built from synthesis with ``make cluster-route
cluster-final`` (four threads to placement, eight from the tree on) on the
views of tile route 6, written before that route's repair stage. The
placement is that of ``runs/cluster_place_10.rst``, run again because the
tile's abstract changed (its obstruction box ends 0.096 um further west).
The final stages merged the repaired tile's GDS, and the views were then
written again from the repaired tile for the sign-off run
(``signoff run signoff/sdm_cluster.toml``, eight threads).

2 Tree
==============================================================================

The tree builder's latency balancing padded the top's own branches less
than on route 1, and the top's registers came 139 ps ahead of the tiles'
port registers before the delay chain. The chain took nine stages, the
trunk none, and the tiles' clock pins now arrive at 223.7 to 228.9 ps at SS
(290.7 to 296.0 ps on route 1). The figures at the end of the tree step
(placement parasitics) are as follows.

=======================================  ===================  ===================
Figure                                   SS                   FF
=======================================  ===================  ===================
Tile clock pins                          223.7 to 228.9 ps    165.4 to 170.8 ps
Tiles' port registers, mean              489.6 ps             356.9 ps
Top registers, min / mean / max          470.2 / 494.1 /      312.9 / 330.1 /
                                         515.7 ps             370.5 ps
Top less tiles' port registers           +4.5 ps              -26.9 ps
=======================================  ===================  ===================

The chain's ``BUFx2`` stages shrink from SS to FF more than the tiles'
trees, whose delay holds more wire, so the offset at FF leaves the 10 ps of
DR-4.

3 Repair and routing
==============================================================================

Hold repair in rounds cleared the tree's hold below its 10 ps margin in
three rounds (5,909 buffers), where one call on route 1 had stopped at
-36.3 ps at FF. Global route's repair kept 20 ps of hold margin and 15 ps of
setup margin. A first try at 30 ps found 7,452 endpoints below it and was
stopped. The stages are given in the following table.

======================================  ===============  ===============
Figure                                  Route 1          Route 2
======================================  ===============  ===============
Hold buffers, tree / global route       4,757 / 135      5,909 / 4,963
Setup WNS at global route, SS           +83.0 ps         +28.9 ps
Hold WNS at global route, FF            -18.2 ps         +11.1 ps
Global route overflow, tracks used      0, 12.2%         0, 9.1%
Cells after global route                n/a              31,261
Detailed route passes, time             17, 96 min       7, 35.5 min
Router markers                          0                0
======================================  ===============  ===============

The shorter scan wiring of placement 10 cut the detailed route to about a
third of its time.
