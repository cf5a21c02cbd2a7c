==============================================================================
Cluster: second repair on route 9 (repair 12) and sign-off 12
==============================================================================

1 What sign-off 11 left, and why
==============================================================================

Sign-off 11 (route 9 with repair 11, ``runs/cluster_eco_11.rst``) failed
setup at SS on 11 endpoints, hold at FF on 30 and the port skew of
``clk_core`` at FF. Each was traced in sessions of one corner on sign-off
11's database and extraction, read as sign-off reads them (the SPEF read
before the SDC, so that the port budgets' reference register is the same;
the figures below equal sign-off's to 0.01 ps):

* Setup at SS, -12.0 ps, ``u_router.beat_tile[0]`` to the enable of
  ``g_link[0]``'s request clock gate. The launching register sits behind
  the top register tree's eight delay buffers and three leaf delay buffers
  (clock at 528.3 ps), the gate's clock arrives at 348.7 ps, and the data
  path holds RVT and LVT cells (``AND4x1_ASAP7_75t_R`` 89.9 ps,
  ``OA21x2_ASAP7_75t_R`` 95.0 ps, a ``BUFx2_ASAP7_75t_R`` hold buffer
  88.5 ps). The hold slack through every cell of the path is 80 ps or more
  at FF.
* Setup at SS, -4.2 to -0.0 ps, ten store-data inputs of ``u_tile3`` and
  ``u_tile4``. Each input runs through seven ``BUFx2`` hold buffers, six of
  them RVT (about 200 ps at SS), and keeps +77.8 ps of hold at FF and
  +199.6 ps at SS.
* Hold at FF, -8.7 ps, the response registers ``g_link[5].u_stage.rsp_data``
  fed by ``u_tile5/cfg_rsp_data``, and two scan inputs
  (``u_aw_fifo.rd_gray[0]/SI``, ``g_link[3].u_stage.rsp_credit[4]/SI``).
  The response registers are clocked at 414.8 ps at FF behind three of the
  tree's delay buffers, a long-wire buffer and the response gate, and keep
  634 ps of setup at SS.
* Port skew at FF, 61.1 ps against 55.6 ps. ``u_router.beats_left[5]`` is
  the last register of scan chain 50, which drives ``scan_out[50]``, and so
  one of the six port registers of ``clk_core``. Its leaf buffer
  ``clkbuf_leaf_22_clk_core_regs`` sits behind the tree's long-wire buffers
  ``max_length8391``, ``wire8390`` and ``wire8389`` and repair 11's two
  clock repeaters ``eco_clkrep_17867`` and ``eco_clkrep_17866``: 389.9 ps
  early and 446.6 ps late at FF (418.2 ps midway, as sign-off takes it),
  where the port registers' mean is 357.1 ps. The register tree's leaves 18
  to 31 round the router all arrive between 438 and 460 ps (late, FF);
  leaves 26 and 32, 62 um away, at about 375 ps.

2 The stage
==============================================================================

``make cluster-patch`` (``flow/cluster/patch.mk``) runs the repair script
``flow/common/eco.tcl`` a second time, in the flow variant ``patch``, on
repair 11's database (copied there as ``5_3_fillcell.odb``), and its result
becomes ``5_route.odb`` for the final stage. Slew repair, long-wire and
clock repeaters, the branch root's move and the resizer's own repair are
off, and only the changed nets and the nets beside the changed cells are
routed again.

* Threshold-voltage swaps (``flow/common/vt_swap.tcl``): every endpoint
  under 10 ps of setup at SS gets the SLVT twins of the combinational cells
  on its worst path, unless hold through the cell is under 20 ps at either
  corner of the session. The kit's RVT, LVT and SLVT cells share outline
  and pins (their LEF macros differ only in the threshold layers' names),
  so a swap needs no new wire; the stage checks the outline of each twin.
  Tried first on sign-off 11's database and extraction at SS alone: 86
  endpoints under 10 ps, 554 swaps in one round, worst setup +10.0 ps at
  SS; the same swaps at FF alone left hold where it was (-8.7 ps, on the
  paths above, which the swaps do not touch).
* An own clock buffer (``BUFx4_ASAP7_75t_SL``) for ``u_router.beats_left[5]``
  beside its leaf, fed from the leaf's input net, as the repair already
  gives registers that launch failing output paths: the leaf buffer's delay
  (about 44 ps at FF) then stands in front of this register only as a
  BUFx4 with one load, about 20 ps earlier. On sign-off 11's reading the
  paths that it launches held 52.8 ps or more of hold at FF, and the paths
  into it 276 ps of setup at SS.
* Delay buffers at every endpoint under 10 ps of hold at FF, judged in a
  session of that corner alone, in up to three passes, unless setup slack
  in the stage's session is under 50 ps (the existing fast-corner stage).

On the repaired database the resizer refused every buffer, first the own
clock buffer and then each delay buffer, with EST-0104 (inconsistent
parasitics state), where repair 11 on the routed database had made
hundreds. The repair's estimates read in again before the edit, a full
estimate before each such reading, and the fillers removed before the
extraction was read changed nothing, and the cause was not found. The
stage therefore makes both kinds of buffer in the database
(``db_buffer`` in ``eco.tcl``): the cell on its load's place, its input on
the driving net and the load on a new net; the placer then legalizes it
with the other new cells, as it does the resizer's.

3 Runs
==============================================================================

Repair 12 ran on repair 11's database (build of b1695c5's flow, the tile of
sign-off 4) at the flow's 8 threads. Four tries stopped on EST-0104 before
any edit was kept (section 2). The fifth ran with the buffers made in the
database and with two edits tried against EST-0104 that changed nothing
(a full estimate before each reading of the estimates, the fillers removed
before the extraction was read), which a5d945e no longer has; the sixth
ran the flow of 0c1176c. Both made the same edits, listed below. On the
stage's extraction before any change: setup -12.0 ps at SS (TNS -22.0 ps),
hold -6.1 ps at FF (TNS -26.5 ps), both corners loaded, as after repair 11.

::

   Vt swaps:        79 endpoints under 10 ps at SS, 510 cells to SLVT in
                    one round, none held back by the 20 ps hold guard;
                    then none under 10 ps
   own clock buffer u_router.beats_left[5]/CLK on eco_clkbuf_0 beside
                    clkbuf_leaf_22_clk_core_regs
   delay buffers    fast corner alone, passes 1 to 3: worst hold -15.4,
                    -6.7 and +2.6 ps, 95, 49 and 13 endpoints under the
                    10 ps floor (the changed nets on placement estimates);
                    144 delay buffers, 101 of them in g_link[0] to [5]
   after the edits  setup +10.0 ps at SS, hold +2.6 ps at FF (both corners
                    loaded, estimates on the 242 changed nets)
   placement        145 cells added, 510 swapped in place; largest move
                    7.3 um
   routing          680 nets (242 changed, 438 beside the changed cells);
                    the router stopped once on a pin without access
                    (g_link[0].u_stage.req_data[54]/SE) and went on with
                    33 more nets

The router's passes left 3,069, 549, 428, 359, 336, 336, 324 and then 316
markers, and 316 at every later pass: to pass 64 in the first run (29
minutes of passes), to pass 12 in the second (``DETAILED_ROUTE_END_ITERATION``
of ``patch.mk``). The first run then stopped in the script itself (STA-0341,
incomplete command at end of file), most likely because ``eco.tcl`` had
been edited while it ran and the timer's ``source`` reads a script as it
goes. The markers of
that run were 167 shorts, 110 end-of-line keep-outs, 22 spacing and 17
other, on M2 and M4 in the south strip (x near 100, 450 and 550 um) and on
M2 at the top left (x 0 to 50 um, y 200 to 211 um), between nets such as
``ex5_st0_data[10]`` and ``[11]`` and ``g_link[5].u_stage.req_data[84]`` and
``[96]``.

In the second run the stage's marker rounds took the wires off every net
that a marker names and every net with low-metal wiring beside a marker
(444 nets in round 1, 384 in round 2) and routed them again: 1,483, 419,
347, 319 and then 316 markers in round 1, the same count again, and
1,301, 403, 335 and then 316 in round 2. The second run took 110 minutes
from start to stop: about 10 to the router, 36 in its first call (with the
restart after the pin without access) and about 64 in the two marker
rounds.

The stage then stopped, as it must with markers left, and wrote
``5_4_eco-failed.odb``; nothing of it reached the final stage, and
sign-off 11's database stays the cluster's last routed result.

4 The markers
==============================================================================

The final marker reports of the two runs have the same size (42,643
bytes) and begin with the same markers; the second run's is read here,
against the stage's input and its failed database (the cells on each
named net, and their masters):

=====================================================  =======
Markers whose nets reach                               Count
=====================================================  =======
a delay buffer or the own clock buffer                 66
a swapped cell (and no new cell)                       23
neither                                                227
=====================================================  =======

Most of the 227 lie in runs along one track: shorts every 4.0 um on M6 at
y = 18.37 um between ``g_link[5].u_stage.req_data[84]`` and ``[96]``, and on
M4 at y = 16.66 um between ``req_data[121]`` and ``[124]``, nets that the
repair did not change. The same wiring passed sign-off 11's routing and LVS
checks, which a short between two nets would fail, and its sampled DRC;
the marker rounds took these nets' wires off and routed them again, and
the count came back to 316 with the same markers at the head of the
report. Repair 11's database read back as it is, with only the five nets
of ``g_link[0].u_stage.req_data[54]`` freed (the router stops on that pin
there too) and the clock rules lifted as the stage lifts them, gave 35
markers after the router's first pass, against 3,069 in repair 12's: the
227 come with the stage's own rerouting, not with the wiring as it was.
Whether their nets are among the 438 neighbours that are routed again on
their old guides was not checked. A trial of the same stage without the swaps
(``SDM_ECO_VT_MARGIN=0``, flow variant ``patchnv``, 6 threads) was run to
tell the swaps' share apart (section 5).

The figures of section 3 after the edits are the stage's own, on
estimates for the changed nets, before routing; no sign-off ran on repair
12, since it has no routed database.

5 Trial without the swaps
==============================================================================

The same stage with ``SDM_ECO_VT_MARGIN=0`` (no swap; the own clock buffer
and the 144 delay buffers as before, the same 680 nets to route) on a copy
of the same input, at 6 threads beside the other work: the router's passes
left 3,007, 505, 384, 326 and then 293 markers to pass 12, where the run
was stopped before its marker rounds. 293 is 316 less the 23 markers on the
swapped cells' nets, so the swaps bring those 23 and the other 293 come
with the incremental route of this database whether or not cells are
swapped.

6 Own checks at FF on route 9
==============================================================================

Flat timing at FF on route 9 with repair 11 (sign-off 11's netlists and
SPEFs, ``make own-flat-timing OWN_CORNERS=fast``), the corner that had not
finished in the run of runs/cluster_eco_11.rst:

::

   func  setup +194.8 ps; hold -7.4 ps (TNS -60.0 ps): FAIL; clock offset
         7.8 ps (top registers 357.1 ps at 2,658, tile port registers
         349.3 ps at 2,334; limit 10 ps): pass
   shift setup +5,629.5 ps; hold -7.4 ps (TNS -60.0 ps): FAIL; offset as
         in func

Both levels were read on one stitched SPEF (206,599 nets, 3,708 boundary
nets stitched at the pins of the six tile copies). The 2,513 drivers that
the timer reports without parasitics drive no load: the check stops on any
driver with a load and no parasitics in the stitched file.

7 Open
==============================================================================

* The cluster's sign-off misses stay as in sign-off 11: setup at SS -12.0
  ps, hold at FF -8.7 ps, port skew at FF 61.1 ps. Repair 12's edits meet
  all three on its estimates; what is missing is a clean route. Next: find
  what in the stage's rerouting leaves the 227 markers between unchanged
  nets (they come without the swaps too, and not on the database read back
  as it is), for instance neighbours held to their old guides, and why a
  swapped cell's nets gain markers (23); or route every signal net again in
  the second repair as the first does (106 minutes on route 9).
* Flat hold at FF (-7.4 ps) and the clock tree's insertion and skew, as in
  ``signoff/pending``.
