==============================================================================
Tile tree trial: SRAM clocks 35 ps ahead of the registers
==============================================================================

1 Run
==============================================================================

A trial, not part of the flow. The tile's tree stage (``make tile-cts``)
ran again on a scratch copy of the rebuilt tile's placement (the build of
runs/cluster_eco_11.rst), with the SRAM clock pins hung 45 ps ahead of the
registers' mean and trimmed to 35 ps (``hang_sram_clocks`` and
``trim_sram_clocks`` in ``flow/common/post_cts.tcl``, 60 and 50 ps in the
flow). It ran at 7 threads beside the cluster's detailed route, where the
flow runs the tile at 8, so small differences in the repair may come from
the thread count as well.

The reason: flat skew at SS counts the SRAM clock pins as sinks, and in one
tile the earliest SRAM pin and the latest register stood about 81 ps apart
in sign-off 10, most of it the SRAMs' lead (runs/cluster_eco_11.rst,
section 4). The plan hangs the SRAM clocks about 50 ps early so that their
inputs' 50 ps hold needs no buffer chains.

2 Results (tree stage, estimated parasitics)
==============================================================================

=========================================  ===============  ===============
Figure                                     Flow (50 ps)     Trial (35 ps)
=========================================  ===============  ===============
SRAM lead at SS, ten SRAMs                 46.0 to 53.7 ps  32.1 to 38.0 ps
SRAM lead at FF                            25.7 to 42.1 ps  17.9 to 34.7 ps
Register latency at SS, min / mean / max   290.0 / 300.5 /  290.0 / 301.1 /
                                           317.4 ps         320.7 ps
Register spread at SS / FF                 27.5 / 24.9 ps   30.7 / 27.9 ps
Hold buffers of the tree's repair          4,077            3,974
Setup WNS / TNS after the tree             -3.35 / -24.3 ps -2.14 / -3.8 ps
Hold WNS after the tree                    +3.02 ps         +7.80 ps
=========================================  ===============  ===============

At the tree stage the smaller lead cost no hold buffers (103 fewer) and
no slack, and it moves the earliest tile sinks about 15 ps later, which
the flat skew at SS needs. The register spread grew by 3.2 ps, since the
SRAMs' taps moved to other tree nets. Not judged: routing, extraction,
hold at the SRAM inputs after routing, and the sign-off of a tile so
built; the trial stopped at the tree.
