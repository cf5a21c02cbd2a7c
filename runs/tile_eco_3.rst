==============================================================================
sdm_tile ECO 3: repair of route 6 in the tile's chain
==============================================================================

1 Run
==============================================================================

The repair stage now stands in the tile's chain: ``5_route.odb`` is its
``5_4_eco.odb``, and ``make tile-final`` runs it (eight threads) on the
router's database of route 6 (``runs/tile_route_6.rst``). Route 6 met hold
everywhere at sign-off and missed setup at SS on two outputs only:

.. code-block:: text

   fail output_setup/func/SS: -0.005299 ns (at least 0),
     u_reset_sync.rst_async_n$_DFF_PN0_/QN to ex_bundle_valid;
     2 of 335 endpoints miss, by 0.009452 ns in all

The stage ran seven times on that database. The last run is the one in
the chain, and its sign-off is ``signoff run signoff/sdm_tile.toml``
(four threads).

2 Causes and fixes
==============================================================================

Reference register. The output budgets count from the registers' mean
arrival. The stage read the SDC written after the tree, whose reference
register the tree step had picked on its estimates, and it read
ex_bundle_valid at -12.8 ps where sign-off read -5.3 ps. The stage now
reads the flow's SDC again on the extracted tree, and read -4.2 ps.

Late launch. The failing outputs are gated by the reset synchronizer's
output flop, whose leaf buffer arrives 35 ps after the mean and stands
85 um from the net that feeds it. The resizer found no cell on the path
worth changing. A search for an ungated tree net that arrives 20 to 60 ps
earlier found none within 90 um of the flop, so the register now gets a
``BUFx4`` of its own beside its leaf buffer, fed from the leaf's input
net. Fed from one level higher, the resizer stopped with EST-0104, and
the buffer is now made with ``insert_buffer`` before its input is moved.

Repeater. The stage had split the reset gate's long net with a repeater
halfway. On the extracted route the two halves took 38.4 and 31.2 ps
where the whole net had taken 62.5 ps, so that step is gone.

3 Result
==============================================================================

The runs are given in the following table (ex_bundle_valid at SS, on the
stage's own extraction after routing, and sign-off where it ran).

=====  ========================================  ===========  ===========
Run    Change                                    Stage (ps)   Sign-off
=====  ========================================  ===========  ===========
1      stage of ``runs/tile_eco_2.rst``          -7.1         not run
2      own clock buffer beside the leaf          -9.5         stopped
3      flow's SDC read again                     -3.5         not run
4, 5   buffer fed one level higher               EST-0104     n/a
6      repeater removed                          EST-0104     n/a
7      buffer made by ``insert_buffer``          +5.9         +5.3
=====  ========================================  ===========  ===========

Run 7 added 12 cells: the clock buffer ``eco_clkbuf_13041`` and 11 hold
buffers, none resized, and routed 84 nets again (25 changed, 59 beside the
changed cells) with no router marker after its last pass. Its sign-off is
the tile's first whole pass:

.. code-block:: text

   SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

================================  ==============  ==============
Check                             Route 6         Route 6 repaired
================================  ==============  ==============
Setup WNS, worst corner           -5.3 ps         +5.3 ps
Hold WNS, worst corner            +6.2 ps         +6.2 ps
Failing checks                    slack           none
Power at TT                       51.9 mW         51.9 mW
Cell area                         3,953.6 um2     3,954.5 um2
================================  ==============  ==============

4 Not checked
==============================================================================

The clock arrival of the registers on the leaf that lost the flop was not
measured apart.
