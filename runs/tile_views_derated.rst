==============================================================================
Tile views: derated check margins and the earliest outputs at FF
==============================================================================

1 Cause
==============================================================================

Sign-off 10 passed hold at FF with +0.3 ps, while flat timing of the same
databases (``make own-checks``, stitched SPEF) read -3.0 ps on
``g_link[5].u_stage.rsp_data[17]/D``, a top register fed by tile 5's
``cfg_rsp_data[17]``. Timed with the tile's fast view, the same path read
+6.7 ps, 9.7 ps better than flat. Both timings were taken again in sessions
of the FF corner alone (scratch scripts on the sign-off database and SPEF):

::

   flat (tile netlist):  launch clock 312.3, output295/Y 382.2, D 405.3 ps
   view:                 tile pin 137.7, arc 261.2 (0.95 x 274.9), D 414.9 ps

OpenSTA's ``write_timing_model`` (its MakeTimingModel source) sets the
session's derates aside while it measures, and for a clocked output keeps
only the latest arrival, which the cluster then uses for hold as well as for
setup. The cluster derates the tile's arcs as those of a cell, so a
clock-to-output arc comes to 0.95 times the tile's latest underated path,
not to its earliest derated one, and the check values of the tile's inputs,
which the cluster does not derate, come without the tile's 5%. In the tile
of ECO 4 alone at FF, ``cfg_rsp_data[17]`` reads 255.1 ps at the earliest
(derated) and 296.1 ps at the latest (derated).

The views are already written one corner a session and without
``set_driving_cell``; neither is the cause here.

2 Fix
==============================================================================

In each view's session, after ``write_timing_model``,
``flow/cluster/view_timing.tcl`` measures with the tile's derates in place:

* each input's setup and hold margin, as the model defines them (data
  arrival less clock latency plus the check, or the reverse for hold),
  worst over the register ends of each input transition;
* each clocked output's arrival, the latest in the slow and typical views
  and the earliest in the fast view, divided by the derate that the cluster
  applies, less the underated latest arrival that the model began from.

``flow/cluster/view_patch.py`` writes the margins into the Liberty and moves
each output's delay table by that difference. It fails on a line it cannot
parse, on a measured arc that the view lacks, and on an arc of the view
without a measurement (``rst_core_n`` keeps the model's arc: the tile bounds
its release by a maximum delay without clock latency and gives it no hold
check). ``scripts/test_view_patch.sh`` runs it in CI on a small view and on
four bad inputs, each of which it fails.

The fast view is the hold view: at FF it gives the earliest outputs, so it
reads setup at FF early by the spread between a tile output's latest and
earliest path (setup at FF had 230.6 ps in sign-off 10). Setup is judged at
SS, where the view keeps the latest paths. The typical view keeps the latest
paths too, so hold at TT through it stays optimistic by about that spread;
the flat checks run at SS and FF only.

The views (and the tile latencies that the cluster's tree balances to) were
also taken with an ideal edge at ``clk_core``, where the cluster's tap
buffer gives the pin a slew. Sign-off 10 read at the six tile pins:

::

   SS  25.6 to 26.4 ps  (mean 26.0)
   TT  21.2 to 22.2 ps  (mean 21.8)
   FF  20.0 to 21.1 ps  (mean 20.6)

``tile_clock_pin_slew`` in ``flow/cluster/views_sdc.tcl`` gives these means
to both the views and the latencies, which had used 18.5 and 12.2 ps from
route 2.

3 Measurements (fast view of the tile of ECO 4)
==============================================================================

View against the model's own (``sdm_tile_fast.lib``, 281 inputs, 335
outputs):

::

   input hold margins     +12.3 to +14.2 ps (median +12.7)
   input setup margins     +0.0 to +18.9 ps (median +12.7)
   output delay tables    -102.4 to -7.8 ps (median -13.3);
                          cfg_rsp_data[17] -12.7 ps

The cluster of route 7 with repair 10 (sign-off 10's database and SPEF), on
the old and new views, against flat timing of the same databases:

::

                               old view   derated,     derated,     flat
                                          ideal edge   tap slew     (stitched)
   setup WNS at SS (ps)          +13.5      -5.7         -1.9         +0.4
   setup TNS at SS (ps)            0.0     -15.6         -2.4
   hold WNS at FF (ps)            +0.3      -5.4         -3.7         -3.0
   hold TNS at FF (ps)             0.0     -46.2        -18.1         -4.6

The worst setup ends are tile 4's store-data inputs (``ex_st0_data[3]``,
``ex_st1_data[5]``), and the worst hold ends are tile 5's response
registers at the top (``rsp_data[17]``, ``rsp_data[10]`` and 13 more).
With the tap slew the views read within 2.3 ps (setup, SS) and 0.7 ps
(hold, FF) of flat timing, on the pessimistic side. The cluster was then
built again from its tree on these views (section 4).

4 Cluster on the derated views
==============================================================================

The cluster was built again from synthesis on the derated views of the
rebuilt tile (route 8, runs/cluster_eco_11.rst). After its tree, setup at
SS read +29.6 ps in the stage report, against +114.6 ps for tree 8 on the
old views, and at global route -4.0 ps at SS and -14.8 ps of hold at FF
before the repair on the routed database. That repair had not finished
when the run ended, so the cluster has no sign-off on these views yet.
