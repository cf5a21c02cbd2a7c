==============================================================================
sdm_cluster clock tree 6: the tree builder's latency balancing
==============================================================================

1 Run
==============================================================================

The flat clock-tree check of route 1 read 623.9 ps of insertion delay at
SS against the 590 ps limit (runs/cluster_signoff_1.rst). The tree of
route 1 was read stage by stage on its sign-off parasitics, and the tree
step was run once more in a scratch copy of placement 9 (four threads)
with the builder's latency balancing turned off
(``clock_tree_synthesis -no_insertion_delay``). The project's tree was not
changed by this trial.

2 Cause
==============================================================================

After building the top's own trees the builder balances the latency of
the branches below each clock gate against the free registers, and on
route 1 it inserted 50 delay buffers on ``clk_core``. Thirteen stand in
front of the free registers' tree and seven in front of the clock gates'
tree, about 22 ps each at SS:

.. code-block:: text

   clkbuf_top_root/A                      8.3 ps
   clkbuf_0_clk_core/A                   50.6 ps
   delaybuf_30 ... delaybuf_36          83.7 to 220.4 ps
   clkbuf_1_0_0_clk_core/A              242.8 ps
   g_link[4].u_stage.u_req_gate/CLK     428.5 ps
   clkbuf_regs_0_clk_core/A             332.9 ps (after delaybuf_37 to 49)

The top's registers therefore arrived at 533.7 ps on average, 60 ps after
the tiles' port registers, and the trunk took four delay stages to line
the tiles up with them. The tiles' clock pins then came at 290.7 to
296.0 ps, and the latest tile register at 623.9 ps.

3 Trial without the balancing
==============================================================================

The trial's figures at the end of the tree step (placement parasitics)
are compared with those of the tree of route 1 in the following table.

=======================================  ==================  ==================
Figure                                   Balancing on        Balancing off
=======================================  ==================  ==================
Tile clock pins, SS                      290.7 to 296.0 ps   224.3 to 229.6 ps
Trunk delay stages                       4                   0
Top registers, SS min / mean / max       512.7 / 533.7 /     349.9 / 473.6 /
                                         559.5 ps            529.1 ps
Spread of the top's registers, SS        46.8 ps             179.2 ps
Top less tiles' port registers, SS/FF    -3.6 / -11.0 ps     +2.1 / -23.4 ps
Hold WNS after repair, SS / FF           -20.7 / -36.3 ps    -111.6 / -93.4 ps
Hold buffers at the tree                 4,757               5,405
=======================================  ==================  ==================

Without the balancing the tile pins come 66 ps earlier, which would bring
the flat insertion delay to about 560 ps, but the top's own registers
spread over 179 ps, since the branches below the read FIFO's and the link
stages' clock gates arrive up to 180 ps after the free registers, and the
hold repair could not close the shift paths between them. The offset to
the tiles at FF also leaves the 10 ps of DR-4. Route 2 therefore keeps
the balancing.

4 Not checked
==============================================================================

A tree that keeps the balancing but makes the slowest gated branches
faster, so that the builder pads less, was not tried. The insertion delay
stays open (``own_clock_tree`` in ``signoff/pending``).
