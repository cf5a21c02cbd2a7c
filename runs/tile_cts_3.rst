==============================================================================
sdm_tile clock tree 3: leaf balance and SRAM clock trim
==============================================================================

1 Run
==============================================================================

The clock-tree step was run again with ``make tile-cts`` (four threads) on
the repaired placement of the signed-off tile build, first with the flow as
it stood and then with the changes below. The figures come from
``4_1_cts.log`` (placement parasitics, clock wires on M5) and from scratch
sessions on the same tree. The tile's registers spread 63.8 ps at SS after
the step, where the specification (section 6.1) gives the tile 40 ps, and
the SRAM clock pins led the registers' mean by 34.8 to 62.4 ps against 50.

2 Cause of the register spread
==============================================================================

The tree builder puts the 110 clock gates on one tree and the 294 ungated
registers on another, and balances the two with delay buffers. Grouped by
the cell that joins them to the ungated tree, the registers arrived at SS
as follows.

================================================  =========  =======  ==========
Group                                             Registers  Mean     From mean
================================================  =========  =======  ==========
``u_agu0.g_set[2].u_mode`` gate                   2          283.6    -19.0
``u_xbar.u_m_fields`` gate                        24         286.3    -16.3
Sequencer gates (``u_seq.g_entry[*]`` and more)   128 each   292-309  -11 to +6
Address-unit gates under four late leaves         11 each    313-320  +10 to +17
``u_xbar.g_return[1].u_hold`` gate                64         322.0    +19.4
Ungated register leaves                           5 to 26    320-334  +18 to +31
``clkbuf_leaf_13_clk_core_regs``                  5          345.9    +43.3
================================================  =========  =======  ==========

* The ungated registers sit behind seven ``BUFx24`` balancing stages
  (``delaybuf_11`` to ``delaybuf_17``, about 22 ps each) and three tree
  levels. The builder overshot the gated branches by about 25 ps. One leaf
  (five registers at the south edge) hangs 86 um from its parent and set
  the maximum of 347.3 ps.
* The address units' gates take their clock from leaf nets that arrive
  between 200 and 234 ps, because the builder's delay buffers sit at
  different levels of the gate tree. The gates below the earliest leaf
  (``clkbuf_leaf_0_clk_core``) set the minimum of 283.5 ps.
* Two SRAM buffers were hung on the register tree's balancing chain
  (``delaynet_17_clk_core``), one with 55 um of wire, which made all 294
  ungated registers 7.6 ps later.

3 Cause of the SRAM misses
==============================================================================

The first pass of ``hang_sram_clocks`` estimated the buffer at 25 ps and
charged the tap wire only as a cost, while the far banks took 43 to 65 um
of wire, which cost about 0.7 ps an um. Each tap's arrival was read before
any buffer loaded its net, and the second pass moved the tap by 70% of the
error against those old arrivals, with nothing to check the result. The
first errors and the results were as follows (ps, SS).

=================  ===========  ===========
SRAM               First error  Lead after
=================  ===========  ===========
``g_bank[7]``      +38.5        62.4
``g_bank[3]``      +36.5        50.4
``u_prog1``        +18.2        34.8
``g_bank[1]``      +11.3        39.6
=================  ===========  ===========

4 Fix
==============================================================================

* The cluster's late-leaf and early-leaf steps now stand in
  ``flow/common/clock_leaves.tcl`` and the tile runs them after the tree.
  Late groups move to an earlier tap nearby. Where every group below a
  buffer with more than one load is late, that buffer moves instead, so
  the register tree moved as one in the first round
  (``clkbuf_0_clk_core_regs`` to ``delaynet_17_clk_core``, 19 ps earlier).
  A moved cell is charged 0.3 ps an um of new wire, each tap net takes one
  moved cell a pass, and three rounds run, each undone if it widens the
  spread. Leaf nets 10 ps or more ahead of the mean get a ``BUFx2`` delay
  buffer.
* Each SRAM hangs on two buffers, one at the tap and one beside the SRAM,
  so that the wire between them drives neither the tree nor the SRAM's
  25 fF clock pin. The first pass charges 0.4 ps an um, aims 10 ps early,
  and the second pass measures against the new mean with the taps read
  again. The SRAMs are hung after the leaf balance, so that the balance
  does not move them.
* Each SRAM-side buffer then takes the cell of a menu (``BUFx16f`` to
  ``BUFx2`` in SLVT, ``BUFx4`` to ``BUFx2`` in LVT) that brings its SRAM
  nearest 50 ps ahead, found by bisection. A swapped cell loses its nets'
  estimates, so each trial estimates them again.

The cluster's result is unchanged: its tree was built from its placed
database and balanced with the old and the new scripts, and both gave the
same instances, masters, locations and clock-net connections.

5 Result
==============================================================================

The figures at the end of the step (after repair) are compared in the
following table.

======================================  ===================  ===================
Figure                                  Before               Tree 3
======================================  ===================  ===================
Register latency, SS (min, mean, max)   283.5, 302.6, 347.3  290.0, 300.5, 317.4
Register spread, SS                     63.8 ps              27.5 ps
Register latency, FF (min, mean, max)   180.1, 199.1, 233.2  187.1, 198.2, 212.1
Register spread, FF                     53.1 ps              24.9 ps
SRAM lead at SS                         34.8 to 62.4 ps      46.0 to 53.7 ps
SRAM lead at FF                         16.3 to 41.5 ps      25.7 to 42.1 ps
Clock buffers                           782                  792
Hold buffers                            3,984                4,079
Standard-cell area                      3,788.4 um2          3,796.6 um2
Setup WNS, TNS                          -28.0, -80.1 ps      -3.4, -24.3 ps
Hold WNS                                +6.7 ps              +3.0 ps
Step time                               3.5 min              8 min
======================================  ===================  ===================

The step ran on eight threads before and on four now. Before repair the
spread was 30.1 ps at SS and the SRAMs led by 48.5 to 52.3 ps. The
SRAM-side buffers came out between ``BUFx16f`` and ``BUFx5``. Setup now
fails on the store data of slot 1, whose gate moved earlier:

.. code-block:: text

   u_xbar.g_store[1].u_data.q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1347.80 1351.15   -3.35 (VIOLATED)
   u_agu0.g_set[5].u_length.q[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  217.02  220.04    3.02 (MET)

The north outputs that failed before (``ex_ld_valid[1]`` at -28.0 ps) now
pass.

6 Global route
==============================================================================

Global route ran once, on an earlier version of this tree in which each
SRAM hung on a single buffer at the tap (register spread 31.0 ps at SS
after the step). It showed no overflow (wire 314,787 um against 314,980),
setup at +8.3 ps against -2.7 ps, and hold at -0.7 ps on two endpoints
against +2.4 ps, with 2,601 hold buffers against 2,283. That version was
not kept, because its SRAM clock pins sat at the end of up to 57 um of
wire, which the router took mostly on M2 and M3, at about twice the
resistance of the M5 estimate.

7 Routed trial
==============================================================================

The tree of this record was then routed and repaired to GDS in the same
scratch build folder (``make tile-final`` at six threads, ``make
tile-views``). Global route showed no overflow, the detailed route left no
marker after 7 passes, and the tile's repair stage
(``flow/tile/eco.tcl``) ended with setup at +3.0 ps at SS and hold at
+7.8 ps at FF on its own extraction. The tile's latencies written from the
routed database compare with the signed-off tile's as follows.

======================================  ===================  ===================
Figure (ps)                             Signed-off tile      Tree 3, routed
======================================  ===================  ===================
Register latency, SS (min, mean, max)   245.7, 266.3, 298.3  247.0, 265.9, 283.0
Register spread, SS                     52.6                 36.0
Register latency, FF (min, mean, max)   168.3, 189.8, 214.5  173.0, 190.1, 205.6
Register spread, FF                     46.2                 32.7
Port registers' mean, SS / FF           264.4 / 186.3        271.2 / 193.5
======================================  ===================  ===================

No sign-off was run on this tile in this run, and the cluster was not
rebuilt on its views. The code stood on the branch ``tile-clock-trial``; it
entered the flow at commit 93d0734, and its repair and sign-off are
recorded in ``runs/tile_eco_4.rst``.

8 Open
==============================================================================

* The routed spread (36.0 ps at SS) is wider than at the tree step
  (27.5 ps), and the SRAM leads after routing were not measured.
* The store data of slot 1 missed setup by up to 3.4 ps after the tree
  step; the routed repair ended at +3.0 ps.
* The leaf balance is greedy and sensitive to its order: trials of the
  same steps in another order gave 22.6 to 41.9 ps.

9 Rows for the run table
==============================================================================

.. code-block:: text

   stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
   sdm_tile cts 3 (leaf balance; SRAM clocks on two buffers, trimmed),-3.4,-24.3,3.0,,,3796.6
