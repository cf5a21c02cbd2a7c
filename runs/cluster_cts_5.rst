==============================================================================
sdm_cluster clock tree 5: tile latencies without the port's driving cell
==============================================================================

1 Run
==============================================================================

The cluster was built from synthesis on the views of tile route 4 with
``make tile-views cluster-final`` (four threads to placement, eight from
the tree on). Flat timing of that first tree (own ``flat_timing.tcl``, the
cluster on placement parasitics) put the top's registers 78 ps at SS and
51 ps at FF after the tiles' port registers, where the tree's own balance
read +0.8 ps. The tree was then built again on the same placement with the
latencies written by the corrected ``tile_latency.tcl``.

2 Cause
==============================================================================

``tile_latency.tcl`` read the tile's SDC, whose ``set_driving_cell`` puts a
``BUFx4`` in front of the tile's ``clk_core`` pin. That driver gave the pin
47 ps of delay and the first clock buffer a slower edge, so the tile's port
registers read about 35 ps later at SS than behind the cluster's tap buffer,
and the tree balanced the top's registers to that later time. A register of
the tile's configuration port shows it (SS, ps):

=========================================  ===========  ============
Point                                      With driver  Without
=========================================  ===========  ============
``clk_core`` pin                           47.1         0.0
``clkbuf_0_clk_core`` output               81.4         49.4
``u_cfg.u_rsp_data.q[20]`` clock pin       254.7        221.9
=========================================  ===========  ============

The views already left ``set_driving_cell`` out. Both now take the tile's
constraints from ``flow/cluster/views_sdc.tcl``. The port registers' mean
fell from 279.3 ps to 243.8 ps at SS and from 185.9 ps to 172.8 ps at FF.

Flat timing also read the tile's side of the clock net wrongly. A net that
crosses a tile's edge is kept from the SPEF read last, and the cluster's was
read last, so the tile's wire from its pin to ``clkbuf_0_clk_core`` was
lost (21.1 ps for that stage instead of 53.9 ps). The tiles' SPEF is now
read after the cluster's, since the tap buffer stands under the tile's pin.

3 Result
==============================================================================

The trunk now needs four delay stages, since the top's own tree reaches its
registers later than the tiles' port registers. The figures at the end of
the tree step (placement parasitics, clock wires on M5) are given in the
following table.

=======================================  ======================  ======================
Figure                                   SS                      FF
=======================================  ======================  ======================
Tile clock pins                          290.7 to 296.0 ps       205.8 to 211.2 ps
Top registers, min / mean / max          512.7 / 533.7 / 559.5   353.5 / 370.9 / 393.9
Top less tiles' port registers           -3.6 ps                 -11.0 ps
clk_fab registers, min / mean / max      220.9 / 233.8 / 243.8   140.4 / 150.4 / 161.1
Setup WNS after repair                   +14.7 ps                +220.2 ps
Hold WNS after repair                    -20.7 ps                -36.3 ps
=======================================  ======================  ======================

Hold repair added 4,757 buffers at the tree and 135 more at global route.
Global routing ended with no overflow (12.2% of the tracks used), and the
figures on its routes were setup +83.0 ps at SS and hold -18.2 ps at FF
(TNS -105.7 ps), where repair stopped with ``RSZ-0064``. The tree step took
4 min 14 s and global routing with its repair 9 min 57 s.

4 Not checked
==============================================================================

The trunk reaches the tiles about 45 ps after the top's 250 ps budget of
the specification (section 6.1); the total stays within 590 ps on these
estimates. Flat figures on the routed cluster are in its sign-off record.
