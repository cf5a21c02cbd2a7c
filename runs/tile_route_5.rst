==============================================================================
sdm_tile route 5: M5 straps up to the SRAM edges
==============================================================================

1 Run
==============================================================================

The tile was run again from its floorplan with the SRAM grid's halo set to
0 above and below each macro (``flow/tile/pdn.tcl``), at eight threads with
the cluster's back end beside it. The stages after the floorplan are those
of route 4. The repair stage on the routed database was tried on this
route and stopped (``runs/tile_eco_1.rst``), so ``5_route.odb`` is the
router's database with fill cells, and the final stages and
``signoff run signoff/sdm_tile.toml`` (four threads) ran on it.

2 Cause
==============================================================================

Route 4's VSS drop of 0.79% sat at a clock buffer of the configuration
head, 9.7 um above the south edge under a program RAM. The rows there end
at the macro's halo of 1.08 um, and the tile's M5 straps were cut at the
same halo, 0.52 um short of the last rail, which is VSS:

.. code-block:: text

   VSS M5 34.800-34.920 y 2.137-9.203      (route 4)
   VSS M5 34.800-34.920 y 2.137-9.743      (route 5)
   last row's top rail                     y 9.72

That rail was fed only from the straps beside the macro, 26 um apart.

3 Result
==============================================================================

The figures of the two routes are compared in the following table (sign-off,
extracted parasitics).

============================  ======================  ======================
Figure                        Route 4                 Route 5
============================  ======================  ======================
IR drop VDD                   0.47%                   0.468%
IR drop VSS                   0.79% (over 0.6%)       0.470%
Setup WNS, SS                 -5.3 ps (3 outputs)     +8.6 ps
Hold WNS, FF                  -4.2 ps (9 paths)       -12.9 ps (56 paths)
Hold TNS, FF                  -17.1 ps                -191.5 ps
Hold WNS, TT                  met                     -7.1 ps (2 paths)
Hold buffers, tree and route  2,852 and 947           2,852 and 988
Router markers                0                       0
Detailed route                46 min 53 s (7 passes)  61 min 0 s (5 passes)
Power at TT                   51.7 mW                 51.7 mW
============================  ======================  ======================

The worst hold path now runs from ``scan_in[6]`` to the scan input of
``u_seq.u_ram_hold.q[30]``, and the misses are on scan inputs and shift
paths at FF. The router's run time rose because the cluster's router ran
beside it.

4 Not checked
==============================================================================

The hold misses and the eight scan ports without a port buffer are what the
repair stage is for. They stay open.
