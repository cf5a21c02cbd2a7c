==============================================================================
Cluster on the derated tile views: routes 8 and 9, repair 11, sign-off 11
==============================================================================

1 Runs
==============================================================================

Every level was built again from an empty build folder with the flow of
the derated views (runs/tile_views_derated.rst). The repair stage's second
routing of nets at router markers came in after the tile's repair had run
and before the cluster reached its repair; with no marker left, the tile's
repair does not use it. The steps of ``make signoff`` were run one by one,
with the tile's sign-off beside the cluster's synthesis, and the cluster's
placement first tried beside the tile's route on views of the placed tile.

Route 8 is the cluster of that flow. Its detailed route had not finished
after more than two hours and was stopped. Route 9 is the same tree with
the global route's and the repair's hold margins back at the tree's 10 ps
(section 3), from the tree step on (``make cluster-grt cluster-route
cluster-final``, flow of b1695c5; its tree is the same database as route
8's, byte for byte).

=====================================================  =======  ===============
Step                                                   Threads  Time
=====================================================  =======  ===============
Tile, RTL to GDS (``make tile-final``)                 8        106 min
Tile views and latencies (``make tile-views``)         4        7.5 min
Tile sign-off 4 (beside the cluster)                   4        9 min
Cluster synthesis to placement                         4        12 min
Cluster tree (with its report)                         8        12 min
Route 8: global route and its hold repair              8        35 min
Route 8: detailed route                                8        over 130 min,
                                                                stopped
Route 9: global route and its hold repair              8        10 min
Route 9: detailed route                                8        93 min
Repair 11 (first run, stopped at RSZ-0060)            8        9 min
Repair 11, fill, final report and GDS                  8        131 min
Cluster sign-off 11                                    8        50 min
Own checks and revision B, side by side                1 each   10.5 min (revision B)
=====================================================  =======  ===============

Route 9's steps ran beside other runs of 8 threads on the 15 cores (route
8's detailed route for its first 25 minutes, then a trial of the tile, see
runs/tile_cts_lead_trial.rst), so their times are upper bounds. The
cluster's placement on views of the placed tile (12.5 minutes, beside the
tile's route) was not used: the routed tile's LEF differs from the placed
tile's in its obstructions, which reach from x = 0.133 to 122.051 um where
the placed tile's reach from 2.16 to 121.23 um, since the routed wires run
nearer the die's edges (both written by ``tile_abstract.tcl``, compared
with diff), so the cluster's synthesis ran again on the new LEF.

The tile came out as in sign-off 3: sign-off 4 passes all 27 checks with
the same figures (setup +11.2 ps at SS, hold +3.3 ps at FF, 51.99 mW,
3,958 um2 of cells, 270,466 um of wire), so the tile flow repeats exactly
at its fixed thread count.

2 Route 8
==============================================================================

::

   tree:           8,339 hold buffers in four rounds, to a 10 ps margin
   after tree:     setup +29.6 ps at SS, hold +1.0 ps at FF in the stage
                   report (tree 8 on the old views: +114.6 ps and +6.2 ps)
   global route:   no overflow; 4,964 hold buffers to a 20 ps margin;
                   setup -4.0 ps at SS (TNS -4.0 ps), hold -14.8 ps at FF
                   (TNS -226.3 ps) after its repair
   detailed route: markers after passes 0 to 7: 13,245, 2,955, 2,463,
                   456, 207, 108, 84, 61; pass 7, the first on guide
                   tiles, ran 58.8 minutes, nearly all of it on one worker;
                   stopped in pass 8

The views ask about 12.7 ps more hold of each tile input at FF and give
tile outputs about 13 ps earlier at FF, and the slack left for setup at
SS after the tree's hold repair fell from +114.6 to +29.6 ps.

The router's markers after pass 5 (its report of that pass) all lay
between x = 660 and 700 um and y = 0 and 20 um, at the foot of the channel
between ``u_tile1`` and ``u_tile0``. That window of the global-route
database (40 x 23 um of the south strip) held 1,561 BUFx2 and 691 scan
flops; of its 680 chains of hold buffers, 643 ended at a flop's scan input
(SI), most of them in the clock-crossing FIFOs ``u_w_fifo`` and
``u_r_fifo``. The global route's repair had found 4,805 endpoints under
its 20 ps margin (hold TNS against the margin -29,812 ps, about 6 ps
each) and put a buffer on nearly each.

3 Route 9: hold margins of the tree
==============================================================================

The global route's 20 ps and the repair's 15 ps hold margins were set when
the tile's views read hold about 15 ps too well at FF (route 1) and flat
timing read the tile-to-link paths 11 ps worse than the views (route 2).
The derated views read those paths 0.7 ps worse than flat timing, so both
margins went back to the tree's 10 ps, which is also the fast-corner floor
of the repair (``flow/cluster/back_end.mk``, ``flow/cluster/eco.mk``).

::

   global route:   no overflow; 889 endpoints under 10 ps, 824 hold
                   buffers in one round; setup +40.9 ps at SS (TNS 0),
                   hold -3.9 ps at FF (TNS -12.5 ps) after its repair;
                   30,259 placed cells (34,399 in route 8)
   detailed route: markers after passes 0 to 9: 12,751, 2,746, 2,033,
                   205, 54, 27, 27, 8, 2, 0; 88 minutes; 366,779 um of
                   wire, 322,647 vias

The repair's first run on route 9, with its 15 ps margin, found 2,539
endpoints under it and stopped at the resizer's buffer limit (RSZ-0060,
1% of the instances, 324 buffers), which ended the stage. The repair now
reports that limit and leaves the remaining endpoints to its fast-corner
stage, which judges hold at FF in a session of that corner alone.

4 Repair 11
==============================================================================

On the repair stage's extraction of route 9, before any change: setup
-21.8 ps at SS (``g_link[0].u_stage.u_req_gate.u_icg/ENA``), hold -8.3 ps
at FF (TNS -127.3 ps), on the tile 5 response inputs of ``g_link[5]``
(``rsp_data[55]/D`` and others), as in sign-off 10's flat reading.

* Clock offset: -7.4 ps (SS) and -17.3 ps (FF) as built; the branch root
  moved 54 um west gave +9.8 and -2.6 ps (both corners loaded).
* Hold at a 10 ps margin: 1,063 endpoints under it, 324 buffers, then the
  resizer's buffer limit (RSZ-0060); the stage went on.
* Fast corner alone, three passes of delay buffers: 361, 110 and 70
  endpoints under the 10 ps floor (worst -34.1, -29.6, -20.1 ps on the
  changed nets' placement estimates); 471 delay buffers in all.
* 1,210 cells added (83 repeaters on long low-metal wires, 158 by slew
  repair, 11 clock repeaters, 471 delay buffers, 487 by timing repair), 29
  resized.
* Full reroute: markers after passes 0 to 7: 14,397, 1,856, 1,134, 168,
  55, 42, 42, 0; 106 minutes; no marker round needed.
* On its own extraction after routing (both corners loaded): setup
  -12.0 ps at SS (TNS -28.9 ps) on ``g_link[0].u_stage.u_req_gate.u_icg/ENA``
  and on the store-data inputs of ``u_tile4`` and ``u_tile3``
  (``ex_st1_data[5]`` -4.6 ps); hold -6.1 ps at FF (TNS -26.5 ps) on
  ``u_aw_fifo.rd_gray[0]/SI``, ``g_link[3].u_stage.rsp_credit[4]/SI`` and
  the ``g_link[5]`` response inputs.

5 Sign-off 11
==============================================================================

``signoff run signoff/sdm_cluster.toml --record`` on route 9 with repair 11
(50 minutes, most of it the DRC of 357 sampled windows on three workers,
beside the own checks):

.. code-block:: text

   SIGNOFF FAIL sdm_cluster (not signed off): 27 passed; failed: slack,
   clocks; not applicable: frozen, antenna, rebuilt, faults, record

::

   fail setup/func/SS: -0.011996 ns, u_router.beat_tile[0]/QN to
        g_link[0].u_stage.u_req_gate.u_icg/ENA; 11 of 11689 endpoints miss,
        by 0.02528 ns in all
   fail hold/func/FF: -0.008681 ns, u_tile5/cfg_rsp_data[63] to
        g_link[5].u_stage.rsp_data[63]/D; 30 of 11681 endpoints miss,
        by 0.1259 ns in all (the same in shift mode)
   fail port_skew/func/FF/clk_core: 0.061124 ns (at most 0.05555),
        u_router.beats_left[5]/CLK at 0.4182, mean 0.3571

Worst slack by mode and corner, from the timing reports of the same run
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the sign-off folder):

=====================================  ====================  ====================
Figure                                 Sign-off 10           Sign-off 11
                                       (route 7, repair 10,  (route 9, repair 11,
                                       earlier views)        derated views)
=====================================  ====================  ====================
Verdict                                PASS, 29 checks       FAIL: slack, clocks
                                                             (27 passed)
Setup WNS func SS / TT / FF (ps)       +13.5 / +155.8 /      -12.0 / +138.8 /
                                       +230.6                +203.3
Hold WNS func SS / TT / FF (ps)        +37.0 / +22.4 / +0.3  +28.9 / +10.7 / -8.7
Setup WNS shift SS (ps)                +5,491.3              +5,497.3
Port skew clk_core FF (limit 55.6 ps)  passed                61.1 ps
IR drop VDD / VSS (limit 1.4%)         0.94 / 0.89%          0.94 / 0.89%
LVS, routing (router markers)          pass                  pass
DRC (357 sampled windows)              clean                 pass
=====================================  ====================  ====================

6 Own checks
==============================================================================

``make own-checks`` and ``make own-revision-b`` ran side by side on the
netlist and SPEF of sign-off 11's folder, beside its DRC.

::

   SLVT share        tile 7.6% (2,166 of 28,660), cluster 4.7% (1,487 of
                     31,469): pass
   outline           die 805.552 x 211.410 um, 3.81:1, channels 9.2 and
                     9.504 um, south strip 23.76 um: pass
   clock tree, SS    insertion 593.4 ps at u_router.beat_data[111]/CLK
                     (limit 590 ps): FAIL; skew 143.6 ps, from
                     u_tile5/g_bank[5] SRAM clock (410.5 ps) to
                     u_router.beat_data[111]/CLK (554.2 ps): FAIL
   clock tree, FF    insertion 460.2 ps: pass; skew 141.8 ps, from
                     u_tile5/u_prog0 SRAM clock (288.0 ps) to
                     u_router.beat_data[111]/CLK (429.7 ps): FAIL
   revision B, SS    setup -63.9 ps (TNS -30,458.6 ps): over; hold +28.9 ps;
                     clock offset 20.0 ps (507.8 ps at 2,658 top registers,
                     487.7 ps at 2,334 tile port registers; limit 10 ps)
   revision B, FF    setup +143.7 ps; hold -7.4 ps (TNS -60.0 ps); clock
                     offset 7.8 ps

Both flat readings noted 2,513 drivers without parasitics in the stitched
SPEF; their cause was not looked into in this run.

The scan shift simulation flushed all 8 chains of the tile and all 54 of
the cluster (pass). Flat timing (``make own-flat-timing``) at SS: setup -12.0 ps (func,
TNS -12.0 ps), hold +28.9 ps, shift setup +5,461.8 ps, clock offset between
the levels 20.0 ps (507.8 ps at the top's registers, 487.7 ps at the tiles'
port registers; limit 10 ps): FAIL. The FF corner had not finished when the
run had to stop.

7 Open
==============================================================================

* Hold at FF on the ``g_link[5]`` registers fed by tile 5's response
  outputs (-8.7 ps at sign-off) and setup at SS on the same kind of top
  paths and the store-data inputs (-12.0 ps): with the derated views these
  paths are squeezed from both sides, and the repair's fast-corner stage
  buffers only endpoints with 50 ps of setup slack. The next repair needs
  the top's registers of tile 5's link moved nearer the tile's clock
  arrival, or a scripted ECO round on this routed database for the 41
  endpoints.
* Port skew at FF and the flat skew at SS share a cause at the top: the
  tree leaves 137 to 160 um clock wires from ``wire8389`` to thirteen leaf
  buffers (``clkbuf_leaf_18`` to ``31``, 298 to 351 ps of input slew at SS
  as built), which the repair then splits with repeaters, so the registers
  behind them arrive late. The tree step should drive those leaves from
  nearer taps.
* Skew at SS also needs the tiles' SRAM clocks less early: a tile with a
  35 ps lead passed its sign-off (runs/tile_cts_lead_trial.rst), with 1.2
  ps of setup left at SS.
* The repair's full reroute took 106 minutes and the detailed route 88,
  beside other runs; ``make signoff`` as one command was not timed.
* Skew at SS (141.9 ps flat in sign-off 10, limit 100 ps). The mid
  arrivals of sign-off 10's databases at SS, read with a scratch script
  over every ``clk_core`` sink, break it down as follows:

  ::

     tile registers, mean per tile   472.3 (u_tile5) to 499.1 ps (u_tile0)
     tile registers, spread in one tile        about 36 ps
     tile SRAM clock pins            about 54 ps before their tile's
                                     registers; earliest 409.5 ps (u_tile5)
     top registers (g_link stages)   457.7 to 519.5 ps
     u_router                        up to 551.4 ps, behind the repair's
                                     clock repeaters (next latest 519.5 ps)

  The plan's budgets (40 ps within a tile, 40 ps between the levels, the
  SRAM clocks about 50 ps early) add up to more than the 100 ps limit once
  the SRAM pins count as sinks. In one tile alone the earliest SRAM pin and
  the latest register stand about 81 ps apart (u_tile5: 409.5 ps against
  about 490 ps), so the limit holds only if the tile pins arrive together
  (the 27 ps spread between the tiles is the trunk's), the top's registers
  stay within the tiles' register range, and the router's repeaters come
  off the latest path. These are tree changes at both levels, for the next
  run. Of them only a smaller SRAM lead was tried, at the tile's tree stage
  alone (runs/tile_cts_lead_trial.rst): 35 ps in place of 50 cost no hold
  buffers and no slack there.
