==============================================================================
Scan enable timed in shift mode: tile sign-off 5, cluster route 10
==============================================================================

1 Change
==============================================================================

Up to 7e20df3 both sign-off modes held ``scan_en`` by case analysis (0 in
func, 1 in shift), and the flow set a setup false path on it from the clock
tree on, with a hold false path at the cluster. No report bounded the switch
between shift and capture from the pin to the scan enables.

From 27eb5af (constraints) and e319cb5 (crossing entries):

- shift mode, both levels: ``scan_en`` is free, with the tester's input
  delay (4 ns max, 0 min, counted from the registers' mean clock arrival);
  at the cluster against ``clk_core`` and ``clk_fab``;
- func sign-off keeps ``scan_en`` at 0;
- flow, from the clock tree on: a bound of the shift window, 6000 ps from
  the pin with its input delay, in place of the setup false path; at the
  cluster the pin arrives with the registers' mean clock of each clock and
  keeps its hold check, so hold repair covers its tree;
- the crossing entries name the shift mode too, since with ``scan_en`` free
  the crossings check searches that mode and finds the same crossings;
- the own flat timing check no longer holds the scan flops' SE pins.

Everything below was built from an empty build folder on a new machine,
tile and cluster at eight threads (synthesis and placement of the cluster at
four).

2 Tile: sign-off 5
==============================================================================

``make tile-final`` took 81 minutes. The database gave sign-off 4's figures
to the last digit: setup +11.2 ps at SS, hold +3.3 ps at FF, 3,958 um2 of
cells, 51.99 mW. The bound that replaces the false path has thousands of
picoseconds of slack and changed no repair.

``signoff run`` on it: **SIGNOFF PASS, 27 checks**, after the reset's crossing
entry was given the shift mode (the first run failed ``crossings`` on exactly
that entry, and ``record`` on the two figures below, which ``--record``
renewed).

Before and after, on the same routed database and sign-off's own extraction
(the first line from ``signoff run --only slack,constrained`` at 7e20df3,
the rest from the sign-off run at e319cb5 and from an OpenROAD session that
reads sign-off's SPEF and the shift SDC, one corner a session):

==========================================  ==============  ==============
Shift mode                                  Before          After
==========================================  ==============  ==============
Timed endpoints (sign-off figure)           18,928          23,112
SE pins reached from ``scan_en``            0 of 4,184      4,184 of 4,184
Worst setup from ``scan_en``, SS / FF       none            +5,344.4 / +5,560.2 ps
Worst hold from ``scan_en``, SS / FF        none            +44.5 / +11.8 ps
==========================================  ==============  ==============

The 4,184 SE pins are those of 4,074 scan flops and 110 clock gates. The
worst setup ends at a clock gate's SE pin (``u_cfg.u_head.u_gate.u_icg``),
and sign-off reports the same path as the shift mode's worst setup at SS
(5.3444 ns). The worst hold ends at ``u_cfg.u_second.q[4]``. Before, the shift
mode's worst setup was 5.5505 ns at SS, from ``cfg_req_valid`` to a clock
gate's enable. Shift-mode hold stays on the paths it had: +33.9 ps at SS on
a scan input, +3.3 ps at FF on a store-data input.

3 Cluster: route 10
==============================================================================

The cluster was built on the rebuilt tile's views with ``make tile-views``
and ``make cluster-final``. With ``scan_en`` keeping its hold check, the
stages gave nearly the figures of route 9 on the flow of b1695c5
(``runs/cluster_eco_11.rst``):

::

   tree (cts 10):   8,340 hold buffers (8,339 on route 8's tree); setup
                    +29.6 ps at SS, hold +1.0 ps at FF in the stage report
   global route:    no overflow; 825 hold buffers (824 in route 9); setup
                    +40.9 ps at SS, hold -3.9 ps at FF (TNS -12.5 ps)
   detailed route:  markers after passes 0 to 8: 12,581, 2,734, 2,256, 237,
                    47, 35, 20, 20, 0; 55 minutes; 366,791 um of wire,
                    322,389 vias
   repair 13:       1,241 cells added (82 repeaters on long wires, 164 by
                    slew repair, 11 clock repeaters, 505 delay buffers, 479
                    by timing repair), 29 resized; full reroute, markers
                    after passes 0 to 8: 14,746, 1,736, 1,193, 223, 40, 20,
                    18, 18, 0; 47 minutes; on its own extraction setup
                    -5.5 ps at SS, hold -6.8 ps at FF

Step times (eight threads unless said):

=============================================  ==========
Step                                           Time
=============================================  ==========
Tile, RTL to GDS (``make tile-final``)         81 min
Tile views and latencies (four threads)        4.7 min
Cluster synthesis to placement (four threads)  7.5 min
Cluster tree                                   7.6 min
Cluster global route and its hold repair       6.7 min
Cluster detailed route                         55 min
Repair 13 with its reroute                     57 min
Fill, final report and GDS                     5.5 min
=============================================  ==========

The machine was new and faster than the one of ``runs/cluster_eco_11.rst``
(106, 88 and 131 minutes for the tile, the route and the repair with the
final steps). ``make signoff`` was not run as one command.

4 Cluster: sign-off 12
==============================================================================

``signoff run signoff/sdm_cluster.toml --record`` on route 10 with repair
13, twice (33 and 27 minutes, beside the own checks). The first run ended
SIGNOFF FAIL: 27 checks passed, slack open on its pending row, and
``clocks`` failed only because the pending row of the port skew that
sign-off 11 had missed now had nothing under it. With that
row removed, the second run (sign-off 12) gave:

.. code-block:: text

   SIGNOFF OPEN sdm_cluster (not signed off): 28 passed; open: slack;
   not applicable: frozen, antenna, rebuilt, faults, record

::

   fail setup/func/SS: -0.004205 ns, ex4_st1_data[5] to
        u_tile4/ex_st1_data[5]; 11 of 11689 endpoints miss, by 0.01607 ns
        in all (also u_router.beat_tile[0] to
        g_link[0].u_stage.u_req_gate.u_icg/ENA, -0.0032 ns)
   fail hold/func/FF: -0.008113 ns, u_tile5/cfg_rsp_data[55] to
        g_link[5].u_stage.rsp_data[55]/D; 27 of 11681 endpoints miss, by
        0.09728 ns in all (the same in shift mode)

=====================================  ====================  ====================
Figure                                 Sign-off 11           Sign-off 12
                                       (route 9, repair 11,  (route 10, repair 13,
                                       flow of b1695c5)      flow of 27eb5af)
=====================================  ====================  ====================
Setup WNS func SS / TT / FF (ps)       -12.0 / +138.8 /      -4.2 / +138.4 /
                                       +203.3                +209.7
Hold WNS func SS / TT / FF (ps)        +28.9 / +10.7 / -8.7  +28.3 / +10.3 / -8.1
Setup WNS shift SS / TT / FF (ps)      not recorded          +4,337.7 / +4,720.7 /
                                                             +4,924.5
Hold WNS shift SS / TT / FF (ps)       as func               +28.3 / +10.3 / -8.1
Timed endpoints                        26,910                31,943
Port skew clk_core FF (ps)             61.1 (limit 55.6)     55.4 (limit 55.6)
IR drop VDD / VSS                      0.94 / 0.89%          0.94 / 0.89%
Power at TT                            319.3 mW              319.3 mW
DRC (357 of 1,782 windows), LVS        clean, clean          clean, clean
Cells (tiles aside), cell area         not recorded          31,502, 4,223.6 um2
=====================================  ====================  ====================

The 5,033 endpoints that ``scan_en`` reaches in shift mode (5,027 SE pins of
4,973 scan flops and 54 clock gates, and the six tiles' ``scan_en`` pins)
make up the growth in timed endpoints. On sign-off's own SPEFs, read with
the shift SDC in an OpenROAD session for each corner, the SDC of 7e20df3
reaches none of them, and that of 27eb5af all of them: worst setup
+4,337.7 ps at SS and +4,924.5 ps at FF (``u_w_fifo.g_entry[3]``'s SE pin),
worst hold +59.2 ps at SS and +18.3 ps at FF (``g_link[3]`` request
registers). The shift mode's worst hold remains the func mode's miss on the
``g_link[5]`` registers.

5 Own checks on route 10 with repair 13
==============================================================================

``make own-checks`` and ``make own-revision-b`` (one thread each, beside the
sign-off), on sign-off 12's netlists and SPEFs of both levels:

::

   flat func  SS: setup -3.2 ps (TNS -3.2), hold +28.3 ps, offset 20.0 ps
   flat func  FF: setup +200.9 ps, hold -5.7 ps (TNS -45.1), offset 7.8 ps
   flat shift SS: setup +4,359.7 ps, hold +28.3 ps
   flat shift FF: setup +4,933.6 ps, hold -5.7 ps
   clock tree:    insertion 581.2 ps at SS, 448.2 ps at FF (limit 590);
                  skew 132.6 ps at SS, 130.8 ps at FF (limit 100)
   SLVT:          tile 7.6%, cluster 4.7% (limit 25%)
   outline:       all items met
   scan shift:    8 tile chains and 54 cluster chains shift through
   revision B:    setup -63.5 ps at SS (TNS -30,028.1), +144.2 ps at FF

Flat shift timing reaches every SE pin of both levels, since the shift SDC
no longer holds ``scan_en`` and the check no longer holds the SE pins. The
misses, as on route 9, are in ``signoff/pending``.

6 Not done
==============================================================================

- ``make signoff`` was not run as one command; its steps ran one after
  another as listed above.
- The flow's own scan_en bound (6000 ps) was read in the stage reports
  only as met; it was not seen to drive any repair.
