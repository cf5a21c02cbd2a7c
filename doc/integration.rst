==============================================================================
Tagus-SDM integration notes
==============================================================================

1 Deliverables
==============================================================================

The cluster ``sdm_cluster`` is delivered as one hard block with its six tile
partitions inside. The views listed in the following table are built by the
Makefile from the committed sources. None of them is committed, because each
is rebuilt from the checkout.

==========================  ==================================================
View                        Source
==========================  ==================================================
RTL                         ``rtl/lib``, ``rtl/tile``, ``rtl/top``
SRAM simulation models      ``rtl/models``
Constraints by mode         ``flow/cluster/sdm_cluster.sdc`` (``func``,
                            ``shift``), ``flow/tile/sdm_tile.sdc``,
                            ``flow/tile/sdm_tile_shift.sdc``
Tile netlist, DEF, SPEF,    ``make tile-final``, under
GDS                         ``build/flow_tile/results/asap7/sdm_tile/base``
Tile LEF and Liberty        ``make tile-views``, under
(slow, typical, fast)       ``build/flow_cluster/abstract``, each corner
                            written in a session of its own
Cluster netlist, DEF,       ``make cluster-final``, under
SPEF, GDS                   ``build/flow_cluster/results/asap7/sdm_cluster/base``
Timing reports              ``build/signoff/<level>/timing`` after
                            ``make signoff``
==========================  ==================================================

The tile's Liberty views are written from its routed database with its
extracted parasitics and its clock tree, from an SDC without
``set_driving_cell``, so that no arc carries the driving cell of the clock
port. The cluster's GDS merges the routed tile's GDS. The cluster balances
its own registers to the tiles' port registers with the latencies that
``make tile-views`` writes beside the views (``sdm_tile_latency_slow.tcl``
and ``sdm_tile_latency_fast.tcl``). These are measured from the same SDC,
from the tile's clock pin, since the cluster's tap buffer and not the SDC's
driving cell drives that pin; the pin is given the slew of that buffer.

``write_timing_model`` measures without the tile's derates and keeps only
the latest arrival of each clocked output. In each view's session the
project therefore measures again with the derates in place, and writes each
input's setup and hold margin and each output's arrival into the view: the
latest arrival in the slow and typical views, the earliest in the fast
view, which is the view for hold (``flow/cluster/view_timing.tcl``,
``flow/cluster/view_patch.py``; record ``runs/tile_views_derated.rst``).
A cluster timed with the fast view therefore reads setup at FF, and one
timed with the typical view reads hold at TT, optimistically by up to the
spread between a tile output's latest and earliest path.

2 Pins
==============================================================================

The execution interface of tile ``t`` leaves the north edge above that tile,
with the prefix ``ex<t>_``. Tile 0 stands at the east end, next to the router, and tile 5 at the west end. The fabric port
stands on the east edge in the base revision and moves to the south edge,
next to the fabric logic, in revision B. Clocks, resets and scan pins stay on
the south edge in both revisions. ``clk_core`` enters at the centre of the
south edge and ``clk_fab`` near its east end.

3 Clocks and resets
==============================================================================

``clk_core`` (900 MHz) and ``clk_fab`` (533 MHz) are asynchronous. Every
crossing goes through the cluster's clock-crossing FIFOs or a two-flop
synchronizer, so the SoC needs no timing relation between them. Each reset
can be asserted without the other. The rules of each domain's reset alone
are given in the interface, section 6. The SoC must hold each reset for at
least four cycles of both clocks, so that the reset handshake between the
domains settles.

4 Budgets
==============================================================================

The port budgets at the cluster pins are given in the following table, as the
delay allowed outside the cluster at the slow corner. The derivation is in
the specification, section 8.

=================  =================  ====================  ===================
Interface          Period             Base revision         Revision B
=================  =================  ====================  ===================
Execution          1,111 ps           645 ps                720 ps
Fabric             1,876 ps           750 ps                940 ps
=================  =================  ====================  ===================

Port budgets count from the mean clock arrival at the cluster's port
registers. A load of 5 fF on each execution pin and 10 fF elsewhere, and a
BUFx4 driver on every input, are assumed.

5 Test
==============================================================================

Scan is mux-D with ``scan_en`` as the shift enable. Each tile has eight
chains and the cluster six of its own, three in each clock domain, on the
scan port bits given in the interface, section 2. A shift clock of 100 MHz on
both clock pins is assumed, with ``scan_en`` and the scan inputs driven 0
to 4 ns after the registers' mean clock arrival; ``scan_en`` is timed in that
window to every scan flop and clock gate. Clock gates pass the clock while ``scan_en`` is
1.
