==============================================================================
sdm_tile ECO 2: repair stage converged on route 5
==============================================================================

1 Run
==============================================================================

The repair stage (``flow/tile/eco.tcl``) ran twice on route 5's
``5_3_fillcell.odb``, each time through ORFS directly (``make run``) at four
threads in a build folder of its own, not through ``make tile-eco``. The
first run was the stage of ``runs/tile_eco_1.rst`` with the router stopped
after two passes, so that it wrote its marker report. The second run carried
the fixes below and wrote ``5_4_eco.odb`` with no router marker.

2 Cause
==============================================================================

The markers were not at the new cells. Of the 570 markers after the second
pass, 547 lay more than 1 um from any new cell, and 565 involved a clock net
that carries one of the clock tree's non-default rules (``CTS_NDR_*``, on 231
nets, with double spacing on every layer). Most sat between such a net and
the rails:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:clknet_0_u_xbar.u_replay_data.gated_clk
           bbox = (31.3380, 113.9130) - (31.3740, 113.9310) on Layer M1

The markers of the first run are given in the following table.

=====================================================  =======  ==========
Objects                                                Layer    Markers
=====================================================  =======  ==========
Clock net with rule and VSS or VDD rail                M1       165
Clock net with rule and VSS or VDD rail                M2       328
Clock net with rule and a cell or another net          M1, M2   72
New hold-buffer net and an old net wired across it     M2       4 (short)
``scan_out[1]`` alone                                  V3       1
=====================================================  =======  ==========

The router applies a net's rule everywhere except near its pins, where it
tapers the wiring to the default width and spacing and marks those shapes
as tapered. It checks the rule only on shapes that are not so marked. The
mark is not kept in the database, so the tapered wiring at every clock pin
reads back as a breach of the rule. These nets keep their wires in the stage,
the router never moves a routed net in its first three passes, and the stage
had dropped their guides, so no later pass could move them either.

The four shorts are old wires on M2 that cross a new hold buffer, for example
``net6300`` over ``hold10655``. They could not move for the same reason.

3 Fix
==============================================================================

The second run made three changes, each taken from the report.

- The clock rule is lifted from the 229 ruled nets that keep their wires
  while the router runs, and restored before the database is written.
- Every net with wiring on M1 to M3 within two sites of a new or resized cell
  loses its wires as well, so that the router's first pass routes it. This
  added 360 nets to the 150 whose pins changed.
- Every net keeps its guides, so that the router can rip up any net in its
  later passes.

A padding of one site around the new cells was not used, because no marker
lay between a new cell and a neighbouring cell's pins.

4 Result
==============================================================================

The router's passes on the two runs are given in the following table.

=====  ==============  ==============
Pass   First run       Second run
=====  ==============  ==============
0      689             2,230
1      570             73
2      stopped         45
3                      1
4                      1
5                      0
=====  ==============  ==============

The stage added 75 cells: 8 port buffers (``BUFx2_ASAP7_75t_L``) on
``scan_out[0]`` to ``scan_out[7]`` and 67 hold buffers
(``BUFx2_ASAP7_75t_R``). No cell was resized and no repeater was added.
Placement moved only the new cells. The wiring of 428 old nets changed,
among them 51 clock nets, three of which carry a clock rule.

The stage's own timing is given in the following table (ps, extracted
parasitics before and after, the resizer's estimates for the new nets in
between).

=====================  =============  ==============  =============
Check                  Before         After repair    After route
=====================  =============  ==============  =============
Setup WNS, slow        +8.58          +8.58           +13.14
Setup WNS, fast        +92.31         +92.31          +91.39
Hold WNS, slow         +1.57          +22.53          +22.38
Hold WNS, fast         -6.71          +8.03           +0.90
Hold TNS, fast         -10.32         0               0
=====================  =============  ==============  =============

The detailed router took 19 min 43 s, of which pin access took 3 min 26 s,
and the whole stage 25 min 47 s. The process peaked at 12,640 MB (13,242 MB
in the first run). The first run's first pass took 21 min against 8 min 51 s
here. The cause of that difference was not looked into.

5 Not checked
==============================================================================

- The tile was not signed off after the repair. On route 5 the stage read
  hold at FF as -6.71 ps where sign-off read -12.9 ps, so the +0.90 ps after
  routing may still be a miss at sign-off.
- While the rule is lifted, new wiring beside a ruled clock net is held only
  to the default spacing. One ruled net that kept its wires was ripped up by
  a late pass and is now routed to the default rule. The change in clock
  arrival from the 51 clock nets routed again was not measured.
- The resizer's summary counts 61 hold buffers against the 67 new cells
  found in the database. The difference was not traced.
- The stage ran at four threads only. ``make tile-eco`` (eight threads) and
  the final stages on ``5_4_eco.odb`` were not run.
