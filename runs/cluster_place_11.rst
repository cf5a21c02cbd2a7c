==============================================================================
sdm_cluster placement 11: each link stage under its own tile
==============================================================================

1 Run
==============================================================================

The cluster was placed again from synthesis with ``make cluster-place``
(four threads) on the views of the signed-off tile (route 6 with its repair
stage). The figures below come from ``flow/cluster/report_place.tcl`` and
from a scratch session that listed the link stages' cells. The same
placement was made twice, in a trial folder and in the build, with equal
figures.

2 Cause and fix
==============================================================================

The configuration link has a register stage at each tile (specification,
section 4). On route 2 the placer had put the stages between the tiles,
where their wires to the router and to the neighbouring stages pulled them.
Stage 5's response valid register stood at x = 263.5 um, 130 um east of
tile 5, and its response clock gate at 144.4 um. The clock tree reached
the scattered registers through wire repeaters (``max_length6979`` and
``wire6978``, 50 ps each at FF), and one balancing buffer fed the gates of
stages 1 to 3 over 165 um. At sign-off 2 this gave the three open items of
``sdm_cluster``:

* hold -17.9 ps at FF on 26 paths from a tile's ``cfg_rsp_data`` into its
  link stage, whose registers were clocked 73 ps after the top's mean;
* slew over 0.32 ns on the response wires (``g_link[4].u_stage.rsp_data[47]/D``,
  0.350 ns at SS);
* clock slew 96.8 ps at TT on ``g_link[5].u_stage.rsp_valid/CLK``, 113 um
  from its leaf buffer.

Each stage's registers and clock gates, with the logic that feeds only them
(two levels deep), now form a group in an inclusive region: the band of 24
rows (6.48 um) under its tile's south edge, where the tile's configuration
pins are (``flow/cluster/link_regions.tcl``, sourced before global
placement). The placement improver broke the regions in its first run
(DPL-0033 with 2,328 site misalignments and 17 overlaps), so detailed
placement runs without it (``ENABLE_DPO = 0``).

==========  ==========  =====================  ==========================
Stage       Cells       Registers and gates    Region (x, um)
==========  ==========  =====================  ==========================
0           506         221                    672.624 to 796.048
1           369         220                    540.000 to 663.424
2           367         219                    407.376 to 530.800
3           365         218                    274.752 to 398.176
4           363         217                    142.128 to 265.552
5           295         216                    9.504 to 132.928
==========  ==========  =====================  ==========================

3 Result
==============================================================================

The figures are compared with placement 10 (route 2) in the following
table.

==============================  ============  ============
Figure                          Placement 10  Placement 11
==============================  ============  ============
Placed cells                    19,352        19,858
South strip utilization         15.1%         15.4%
WNS at SS (ps)                  96.7          97.4
Hold WNS at FF (ps)             0.5           13.9
Stage 5 response valid (x, um)  263.5         128.6
Stage 5 response gate (x, um)   144.4         91.5
Trial route overflow            0             0
==============================  ============  ============

4 Not checked
==============================================================================

The regions hold only the cells that synthesis names after the link stage
and the logic that feeds them alone. Shared logic between two stages
stays free, and the clock and repair buffers added later join no region.
