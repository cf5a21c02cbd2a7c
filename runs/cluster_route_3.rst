==============================================================================
sdm_cluster route 3: link stages under their tiles, tree 6
==============================================================================

1 Run
==============================================================================

Placement 11 (``runs/cluster_place_11.rst``) was taken through the tree
with route 2's balance (tree 6), global route and detailed route with
``make cluster-route`` (eight threads, with other runs beside it), and then
through a trial of the repair stage on the routed database. Route 4 took
its place before the repair had routed, so route 3 has no GDS and no
sign-off. Its figures below come from ``report_place.tcl`` after the tree
and after global route, and from the repair stage's timing report on the
extracted route.

2 Result
==============================================================================

=====================================  ==========  ==========  ==========
Figure                                 Tree 6      Global      Routed,
                                                   route       extracted
=====================================  ==========  ==========  ==========
Setup WNS at SS (ps)                   58.9        33.5        36.4
Hold WNS at SS (ps)                    10.4        15.2        0.3
Hold WNS at FF (ps)                    3.9         -11.1       -19.4
Hold TNS at FF (ps)                    0.0         -23.5       -583.8
Global route overflow                              0
Router markers                                                 0
=====================================  ==========  ==========  ==========

The detailed route took 68 minutes with another route beside it, from
12,512 markers after the first pass to none after the ninth.

The hold misses at FF are again the paths from tile 5's response outputs
into link stage 5 (worst ``g_link[5].u_stage.rsp_data[60]/D``, -19.4 ps),
and ``u_core_reset.sync_stage1/D`` (-18.4 ps). The repair stage's trial
brought hold to +4.1 ps on estimates with 399 cells, 106 of them from slew
repair, and found 28 clock pins over 55 ps at SS, the worst
``u_core_reset.sync_stage1/CLK`` at 160.0 ps. Those pins are the link
stages' few ungated registers (request valid, response valid and credits),
which the regions now spread over the strip, so that the tree's leaves
reach them over 100 um or more. The repair stage gives them repeaters.

3 Not done
==============================================================================

The repair's routing was stopped in its first pass, and route 3 was not
extracted after repair, streamed or signed off.
