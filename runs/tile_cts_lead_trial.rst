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

3 Routed and signed off
==============================================================================

The same change then ran through the whole tile flow in a scratch checkout
of its own (``make tile-final`` at the flow's 8 threads, beside the
cluster's route 9), and ``signoff run signoff/sdm_tile.toml`` on it, which
the project did not record. The cluster was not built on this tile, so its
flat skew was not measured with it.

=========================================  ===============  ===============
Figure (sign-off)                          Sign-off 4       Trial (35 ps)
                                           (50 ps)
=========================================  ===============  ===============
Verdict                                    PASS, 27 checks  PASS, 27 checks
Setup WNS SS / TT / FF (ps)                +11.2 / +57.5 /  +1.2 / +53.5 /
                                           +80.2            +75.6
Hold WNS SS / TT / FF (ps)                 +33.9 / +18.7 /  +35.6 / +19.8 /
                                           +3.3             +3.2
Register clock skew (sign-off, ps)         35.4             31.1
Clock latency at SS (ps)                   298.0            294.4
Port skew (ps)                             17.3             14.3
IR drop, worst rail (limit 0.6%)           0.59%            0.56%
Power at TT on the workload                51.99 mW         52.03 mW
Cell area                                  3,958.0 um2      3,959.5 um2
Placed cells                               28,660           28,677
=========================================  ===============  ===============

The trial passes sign-off with 1.2 ps of setup at SS, on the input
``ex_st1_data[11]`` into ``u_xbar.g_store[1].u_data.q[11]``, where the
flow's tile has 11.2 ps: the port budgets count from the registers' mean
arrival, which the smaller lead moved. Hold at FF is unchanged (+3.2 ps on
``ex_st0_data[24]``). The SRAM inputs' hold after routing was not read
apart; sign-off's hold passes at every corner.

4 Open
==============================================================================

* The lead enters the flow with a cluster built on such a tile, since any
  change of the tile runs the whole cluster again, and with the top's own
  tree changes that the flat skew also needs (runs/cluster_eco_11.rst).
* The 10 ps of setup lost at SS on the store-data inputs also bears on
  revision B, which already misses on those inputs.
