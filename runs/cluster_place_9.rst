==============================================================================
sdm_cluster placement 9: routability-driven, no M4 and M6 reserve
==============================================================================

1 Run
==============================================================================

The cluster was placed from synthesis with ``make cluster-abstract
cluster-place`` (four threads) on views of the placed tile, with global
placement now routability-driven (``GPL_ROUTABILITY_DRIVEN = 1``, the
routing reserve of ``SDM_LAYER_ADJUSTMENTS`` set ahead of it by
``flow/cluster/pre_global_place.tcl``). A clock tree was then built on it
with the tile latencies of route 2 written in by hand (270.1 ps at SS,
178.3 ps at FF) and the placed tile's Liberty, which has no tile tree, so
its hold repair ran out of buffers (``RSZ-0060``, 6,939 hold buffers). That
tree served only as a trial database for global routing. Global routing was
then run on it alone in scratch sessions (three threads each) with several
routing reserves.

2 Placement
==============================================================================

The figures come from ``flow/cluster/report_place.tcl`` (ten rip-up rounds
of the trial global route) and are compared with placement 8 in the
following table.

==========================  ============  ============
Figure                      Placement 8   Placement 9
==========================  ============  ============
Placed cells                20,346        20,182
Cell area (um2)             3,140.2       3,106.8
South strip utilization     15.9%         15.7%
WNS at SS (ps)              110.5         147.0
Hold WNS at FF (ps)         0.4           0.4
Overflow, trial route       5             0
==========================  ============  ============

The placer inflated the cells of congested bins, by 14.7% of the cell
area in all. The trial route after placement is clean, but the tree adds
clock buffers, long-wire repeaters and hold buffers in the fabric logic.

3 Global route after the tree
==============================================================================

With the reserve of placement 8 (M2 20%, M4 and M6 10%) the flow's global
route ended with 49 gcells of overflow. Every overflowing gcell lies in one
of two columns, x = 691.98 to 692.55 um and x = 697.11 to 698.25 um, over
the whole height of the strip. These are the columns of the M5 straps
(offset 0.3 um from the core edge, pitch 5.4 um), whose stacked vias to
the M2 rails block M4 tracks in every row:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:24 usage:25 overflow:1
     bbox = (691.9800, 13.1100) - (692.5500, 13.6800) on Layer -

The horizontal route guides crossing each 10 um of the strip, counted in
gcell rows, peak at x = 690 to 700 um, where the FIFO, router and link 0
buses of the fabric logic meet:

.. code-block:: text

   580:441 620:824 660:949 680:1065 690:1191 700:1159 720:932 760:812 800:550

So the demand at the peak equals the tracks left at a strap column. A lower
density everywhere lengthened the buses before (placement 6), so the
reserve was changed instead. Global routing on the trial database gave the
following.

================================================  ========  ==========
Reserve (M2 / M4 / M6)                            Overflow  Run time
================================================  ========  ==========
20% / 10% / 10% (placement 8)                     38        3 min 36 s
15% / 5% / 5%                                     1 (M4)    2 min 31 s
20% / 0 / 0                                       0         24 s
15% / 0 / 0                                       0         19 s
================================================  ========  ==========

A region adjustment under the fabric logic alone
(``set_global_routing_region_adjustment``) gave the layers 21 times their
resources and 585 gcells of overflow, so it was not used. M4 and M6 carry
no cell pins, so they now keep no reserve, and M2 keeps 20%
(``flow/cluster/config.mk``). Global routing no longer runs with
``-allow_congestion``, so an overflow stops the flow.

4 Not checked
==============================================================================

The tree and its hold repair in this record rest on views without the
tile's tree, so their slack is not a result. The cluster is placed again
with the new reserve, and its tree and routes are built on the routed
tile's views.
