==============================================================================
sdm_tile ECO 1: repair on the routed database
==============================================================================

1 Run
==============================================================================

The new repair stage (``flow/tile/eco.tcl``, target ``tile-eco``) reads
``5_3_fillcell.odb``, repairs the setup and hold misses and the port
buffers, routes only the changed nets and writes ``5_4_eco.odb``. It ran
three times: on route 4 in a copy of the checkout (four threads, stopped in
its router's second pass), on route 5 in the project's build (eight
threads, stopped after four router passes), and again on route 4 with a variant that keeps the
guides of every net (four threads, still in its first pass when this
record was written). None finished, so ``make tile-final`` does not use it
yet.

2 Cause of the earlier failures
==============================================================================

The three earlier repairs on the routed database stopped with about 345,000
router markers at 30% of the first pass. The stage reproduced them while it
still extracted parasitics in the same session before routing:

.. code-block:: text

   Completing 30% with 350655 violations.
   Completing 100% with 894090 violations.
   Error2: bp.y() >= ep.y()( 64665 38835 ) ( 64665 38835 )
   Error: checkConnectivity break, net _00002_

The router then reported 700 unchanged nets as broken and stopped with a
segmentation fault. Extraction rewrites every net's wire in the database,
ordered from its driver. A DEF written before and after
``extract_parasitics`` differs on 690,000 lines, and net ``_00002_``, which
the router called broken, changes from plain segments to a different chain
of segments and vias. The route guides were not the cause: dropping the
guides of the unchanged nets, which left 1,528 guides, gave the same count.

The stage now extracts the routed block in a run of its own
(``flow/tile/eco_rc.tcl``) and reads its SPEF, and it extracts its own
result only after writing ``5_4_eco.odb``. The first pass then ended with
747 markers instead of 894,090:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 747.
   Metal Spacing      198    377      0      6      0      4      0      0

3 Repair on route 4
==============================================================================

The estimates of global routing read the tile 11 ps better than extraction
for setup and 13 ps better for hold, so the flow's own repair saw no miss.
The stage keeps the extracted parasitics for every net that it does not
change. The cells added are given in the following table.

=====================================  =======  ===============================
Change                                 Cells    Reason
=====================================  =======  ===============================
Port buffers (``BUFx2_ASAP7_75t_L``)   8        scan_out[0] to scan_out[7]
Repeater (``BUFx12f_ASAP7_75t_SL``)    1        107 um net of the reset gate
Hold buffers                           99       99 endpoints within 8 ps
Resized cells                          0
=====================================  =======  ===============================

The resizer found nothing to repair on the reset-gate outputs, because its
estimates put them 7 ps inside the budget. The repeater halves the net from
``place6182`` to ``rebuffer6429``, which crosses the tile from the reset
synchronizer at the south edge. Placement moved only the new cells, by 3.8
um at most, and 216 nets lost their wires.

4 Repair on route 5
==============================================================================

Route 5 met setup before the repair (+8.58 ps on the stage's extraction),
so no repeater was added. The stage added 8 port buffers and 67 hold
buffers, and its estimates then read hold +8.03 ps at FF (from -6.71 ps).
It removed the wires of 150 nets and dropped the guides of the other 26,865.
The router's passes then ended as follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 689.
   [INFO DRT-0199]   Number of violations = 570.
   [INFO DRT-0199]   Number of violations = 571.
   [INFO DRT-0199]   Number of violations = 569.
   Viol/Layer          M1     M2
   Metal Spacing      198    367

The markers stay at the new cells, where the unchanged wiring had counted on
the removed fill cells' gaps being empty. Without guides the router cannot
move that wiring. The stage was stopped in its fifth pass, about
45 minutes in, and the final stages ran on the router's own database
(``runs/tile_route_5.rst``). The third run keeps every net's guides, so
that the router may move the wiring next to a new cell. A padding of one
site around the new cells, so that they stand clear of the old pin
accesses, is the other change to try.

5 Not checked
==============================================================================

No run of the stage has finished, so there are no figures after routing,
and the sign-off of a repaired tile is not made. The setup repair changed
no cell on route 4 and left the timing reading -12.5 ps on the nets that it
had estimated again, which is a weakness of the stage that the repeater
step only works around.
