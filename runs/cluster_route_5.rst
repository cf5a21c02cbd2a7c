==============================================================================
sdm_cluster route 5: clock nets on M4 and M5 (not kept)
==============================================================================

1 Run
==============================================================================

The cluster was routed again from tree 7 (``runs/cluster_cts_7.rst``) with
the clock nets held to M4 and M5 in global routing
(``flow/cluster/pre_global_route.tcl``), with ``make cluster-final`` at
eight threads in a build folder of its own (commit 5c17249). Global route
took 25 minutes and detailed route 74 minutes, both beside another route.
The repair stage was stopped in its detailed route once the trunk had been
measured on the routed database, and the change was taken out (8772dc2).

2 Route 4's trunk
==============================================================================

On route 4 the trunk reached the tiles' clock pins between 194.6 ps
(``u_tile5``) and 230.1 ps (``u_tile0``) at SS, where the tree step had
estimated 196 to 201 ps. A scratch session on route 4's extraction walked
the trunk back from each pin, and a second one read its wires by layer.

==========================  ==========  =========  ===========  ============
Trunk net (route 4)         Length      Main       Capacitance  fF/um
                            (um)        layer      (fF)
==========================  ==========  =========  ===========  ============
clknet_trunk_east_2         142.2       M6         30.8         0.22
clknet_trunk_u_tile0        82.6        M6         17.5         0.21
clknet_trunk_u_tile1        71.2        M6         12.6         0.18
clknet_trunk_west_2         133.2       M4         13.6         0.10
clknet_trunk_u_tile5        71.9        M4         6.7          0.09
clknet_trunk_u_tile4        72.0        M4         7.4          0.10
==========================  ==========  =========  ===========  ============

The east half took M6, which in the top runs under the M7 supply straps
(0.64 um every 2.7 um), and extracted at about twice the capacitance per um
of the west half on M4. Its buffers drove more load and its wires were
slower: from the trunk root to ``u_tile0``'s pin, 35.5 ps more than to
``u_tile5``'s at SS (32.5 ps at FF) over the same distances. This spread
enters the flat skew whole, and it put the tiles' mean arrival about 13 ps
after the tree step's estimate, most of the flat clock offset at FF. The
platform lets clock nets use M4 to M7, and the trial below tested whether
M6 was the cause.

3 Trial
==============================================================================

Global routing held the clock nets to M4 and M5, which the tree step's trunk
estimate assumes; the range is kept in the database for the later stages.
Global route used 10.6% of the tracks with no overflow, and detailed route
left no marker after 10 passes. OpenROAD's extraction of the routed
database (before repair), read as on route 4, gives the following.

==========================  ==========  =========  ===========  ============
Trunk net (route 5)         Length      Main       Capacitance  fF/um
                            (um)        layer      (fF)
==========================  ==========  =========  ===========  ============
clknet_trunk_east_2         136.8       M4         28.7         0.21
clknet_trunk_u_tile0        80.2        M4         18.5         0.23
clknet_trunk_u_tile1        69.7        M4         13.0         0.19
clknet_trunk_west_2         133.2       M4         13.6         0.10
clknet_trunk_u_tile5        71.9        M4         6.7          0.09
clknet_trunk_u_tile4        72.0        M4         7.4          0.10
==========================  ==========  =========  ===========  ============

=============================================  ==============  ==============
Figure (SS / FF, ps)                           Route 4         Route 5
=============================================  ==============  ==============
Tile clock pins, routed                        194.6 - 230.1   194.7 - 237.0
                                               134.4 - 166.9   134.4 - 173.3
Top registers less tiles' port registers       -7.6 / -20.8    -7.0 / -21.3
Setup WNS before repair, SS                    +50.2           +30.8
Hold WNS before repair, FF                     -8.7            -23.9
=============================================  ==============  ==============

The offsets in this table come from the cluster's own timing with the
tiles' views, as the tree step measures them, and are not the flat check's.

4 Conclusion
==============================================================================

On M4 the east half of the trunk still extracts at about twice the
capacitance per um of the west half, so the layer was not the cause: the
east strip, beside the router and the fabric logic, carries dense signal
wiring next to the trunk, while the west strip is nearly empty; the
layout picture of route 4 (``runs/sdm_cluster_routed.png``) shows the
strip's horizontal wiring dense from the middle to the east end. The tile
pins came out 42.3 ps apart at SS instead of 35.5 ps, and setup lost
19.4 ps before repair, so the restriction was taken out and route 5 is not
kept; route 4 stays the cluster's routed database. The next attempt has to
address the east trunk's neighbours (spacing or shielding for the trunk
nets alone, whose double spacing was taken off every clock net for the
global route, see ``flow/cluster/pre_global_route.tcl``) or balance the
trunk on its extracted figures per half.
