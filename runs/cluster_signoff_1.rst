==============================================================================
sdm_cluster sign-off 1: the first whole run on the routed cluster
==============================================================================

1 Run
==============================================================================

``signoff run signoff/sdm_cluster.toml`` (eight threads) judged cluster
route 1 (``runs/cluster_route_1.rst``) in both modes at the slow, typical
and fast corners, with the tile as its Liberty views of route 4 and its GDS
of route 5. The own checks then ran on the final netlists and extracted
parasitics of both levels (``make own-checks own-revision-b``).

The configuration had no ``[[crossing]]`` entry, and the low AXI address
bits were not listed as unread, so that run failed crossings (3,191
unlisted crossings) and structure. Both were written (specification,
sections 2.2 and 2.3, interface, section 5.1), the pending list was set to
the run's misses, and a second whole run with ``--record`` (twelve threads,
26 minutes) ended ``SIGNOFF OPEN``: 25 checks pass, and ir, slack,
electrical and levels stand in the pending list. The entries are:

=================  ===========================================  ==============
Scheme             From                                         Checked
=================  ===========================================  ==============
other              ``rst_core_n`` to each tile's reset pin      no (the tile's
                                                                own sign-off)
reset              ``rst_core_n``, ``rst_fab_n``, the fabric    yes
                   reset's asserted edge
synchroniser       both domains' ready flags, the FIFOs' Gray   yes
                   pointers (cleared by the ready flags)
qualified          the FIFOs' entries                           yes
=================  ===========================================  ==============

2 Result
==============================================================================

The checks that fail are given in the following table, with the flat own
checks beside them.

=====================  ==========================================================
Check                  Figure
=====================  ==========================================================
slack, setup           -10.1 ps at SS, ``u_router.beat_tile[0]`` to
                       ``u_router.beat_addr[13]``, 5 of 11,690 endpoints
                       (TNS -22.9 ps); every other mode and corner met
slack, hold            -21.1 ps at FF on 187 endpoints (TNS -788.1 ps), -6.5 ps
                       at TT on 6, -4.9 ps at SS on 1 (``scan_in[49]``), in
                       func and shift, mostly scan inputs of link stages
electrical, slew       305 pins over 0.32 ns at SS (worst 0.461 ns at
                       ``g_link[2].u_stage.req_op[2]/SI``), 148 at TT, 152 at FF
electrical, ports      ``scan_out[48]``, ``scan_out[51]`` to ``scan_out[53]``
                       meet a scan flop with no buffer between
ir                     VDD 1.61% (11.3 mV) at ``u_tile1``, VSS 1.72% (12.0 mV) at
                       ``u_tile2``, against the top's 1.4%, fed at 384 bump
                       points a rail
own clock tree         insertion 623.9 ps at SS (limit 590 ps), skew 142.7 ps
                       at SS and 106.6 ps at FF (limit 100 ps)
own flat timing        setup -10.1 ps at SS, hold -23.5 ps at FF; met at SS in
                       both modes for hold
=====================  ==========================================================

Every other check passes: lock, design, bench (200 accesses per 100
cycles), coverage, mutants, gate-level simulation, equivalence with the
synthesized netlist and with the RTL, placement, macros, grid, routing
(no open, short or rule violation), parasitics, corners, clocks, sdc,
constrained and exceptions. Power is 316.9 mW at TT on the workload, 310.3 mW of it in
the six tiles, each counted at its own 51.7 mW. The DRC deck found nothing
in the 357 of the die's 1,782 windows that the command sampled, and 390,105
markers in 18 rules that stock blocks break too, which it does not judge.
The run took 38 minutes, most of it in DRC.

The flat offset between the top's registers and the tiles' port registers
is +5.6 ps at SS and -6.0 ps at FF (limit 10 ps), after the latency fix of
clock tree 5. At revision B's budgets (execution 720 ps, fabric 940 ps) the
flat setup is -10.1 ps at SS, the same router path, and +160.8 ps at FF.
The own scan shift flushed all 54 chains of the routed cluster (4,973 scan
flops), and SLVT cells are 5.2% of the cluster's cells.

3 Causes
==============================================================================

* Setup: the router's beat address register is loaded through the tile
  select, a path that the estimates of global routing put at +83 ps or
  better and extraction at -10.1 ps.
* Hold: the flow repaired hold at global route with a 10 ps margin and
  stopped with endpoints left (``RSZ-0064``). Extraction reads them worse,
  as on the tile.
* Slew: long nets along the strip, from repair buffers and scan joins, were
  repaired on estimates only.
* Drop: the drop peaks over the tiles, where the tiles' supplies leave the
  M7 straps. The strip's own top rail had no strap under the tiles, which the
  flow's report showed (4.8% on VSS), and which the changed halo mends.
* Insertion: the trunk needs four delay stages to wait for the top's own
  tree (533.7 ps mean at SS), so the tiles' latest registers come at 624 ps.

4 Run time of the whole chain
==============================================================================

``make signoff`` was not run as one command. Its steps were run in this
session from an empty build folder, the cluster's placement beside the
tile's route and most later steps beside other runs, with the times in the
following table, which add up to about 4 h 40 min run one after the other.

=====================================================  ==============  ========
Step                                                   Threads         Time
=====================================================  ==============  ========
Tile, RTL to GDS (route 4, alone)                      8               69 min
Tile views and latencies                               4               2 min
Cluster, synthesis to placement                        4               14 min
Cluster tree and global route                          8               14 min
Cluster detailed route (beside the tile's route)       8               96 min
Cluster fill, final report and GDS                     8               5 min
Tile sign-off                                          4               21 min
Cluster sign-off                                       8               38 min
Own checks and revision B                              1               22 min
=====================================================  ==============  ========

5 Not checked
==============================================================================

The ``levels`` check stays open because the tile's own run is open. None
of the failures was repaired in this run.
