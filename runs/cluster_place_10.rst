==============================================================================
sdm_cluster placement 10: scan chains by column, wider upper grid
==============================================================================

1 Run
==============================================================================

The cluster was placed again from synthesis with ``make cluster-place``
(four threads) on the views of tile route 5, after three changes that
route 1 and its sign-off called for. The figures below come from
``flow/cluster/report_place.tcl`` and from a scratch session that measured
the scan connections before and after the new stitch on the same
placement.

2 Causes and fixes
==============================================================================

Scan order. Each of the cluster's six chains serves a strip about 270 um
wide, and route 1 ordered each half of a strip by y alone. In the south
strip, which is 23 um tall, two neighbours in a chain then stood up to
135 um apart, and most of the 305 pins over the slew limit at SS were scan
inputs (worst ``g_link[2].u_stage.req_op[2]/SI``, 0.461 ns). The stitch now
runs west to east through columns 10 um wide, up one and down the next.

Port buffers. The flow's port buffering runs before the stitch, and a tied
scan output then keeps no buffer, so ``scan_out[48]`` and ``scan_out[51]``
to ``scan_out[53]`` met a scan flop directly. The stitch now puts a
``BUFx2`` at each such port (``flow/common/scan_port_buffer.tcl``), in both
levels.

Supply grid. Route 1 dropped 1.61% (VDD) and 1.72% (VSS) at the tiles
against the top's 1.4%. The sign-off analysis of route 1, run again with
the resistance of chosen layers set near zero, located the drop:

==================================  =============
Layers taken as ideal               VDD drop
==================================  =============
none (route 1)                      1.61%
M7, V6, V7                          1.21%
M8, M9, V7, V8                      0.70%
M7 to M9, V6 to V8                  0.57%
M6 to M9, V5 to V8                  0.33%
==================================  =============

M7 carried no signal at global route (52 of 571,790 tracks), so its straps
are now 0.64 um wide, the deck's maximum, every 2.7 um, and M8 and M9 take
1.92 um straps every 6 um. The same analysis with M7 to M9 scaled to these
widths read 1.21%. The bump feed points were written again from the new
floorplan (``make cluster-sources``), with three M9 straps of each rail
under a pad instead of two.

3 Result
==============================================================================

The figures are compared with placement 9 in the following table.

==============================  ============  ============
Figure                          Placement 9   Placement 10
==============================  ============  ============
Placed cells                    20,182        19,352
Cell area (um2)                 3,106.8       2,992.1
South strip utilization         15.7%         15.1%
WNS at SS (ps)                  147.0         96.7
Hold WNS at FF (ps)             0.4           0.5
Scan wire, top's own chains     122,720 um    18,726 um
Longest scan hop                359.0 um      114.5 um
Scan hops over 50 um            462           1
Trial route overflow            0             0
Trial route wire                n/a           326,654 um
==============================  ============  ============

The scan figures are Manhattan distances between the cells on each scan
input's net, measured on the global placement before and after the stitch.

4 Not checked
==============================================================================

The wider M7 to M9 straps have not yet been through the DRC deck; the
widths and spacings were taken from its M7, M8 and M9 width and spacing
rules. The drop of 1.21% is an estimate from scaled resistances, not a
run on the new grid.
