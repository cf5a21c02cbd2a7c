==============================================================================
Tagus-SDM verification status
==============================================================================

1 Benches
==============================================================================

Each level has a self-checking testbench written from the specification.
The tile bench (``tb/sdm_tile_tb.sv``) drives the tile's ports as router and
datapath and compares every execution output in every cycle, and every
configuration response, with the reference model ``tb/sdm_tile_model.sv``.
The cluster bench (``tb/sdm_cluster_tb.sv``) drives the AXI port with bursts
on all five channels and checks the six execution interfaces against its own
model. The runs are listed in the following table.

==========  ==================================================================
Level       Runs (plusargs ``+test=``)
==========  ==================================================================
Tile        workload, loops, conflicts, addressing, dma, config, reset, sram,
            conflicts with seed 2, addressing with seed 3
Cluster     workload, axi, core_reset, fab_reset, reset_edges, dma_timeout,
            busy_tile, pipeline
==========  ==================================================================

Both workloads give 200 core data accesses per 100 core cycles against the
goal of 198.

2 Coverage and mutants
==============================================================================

The figures below come from ``signoff run --only bench,coverage,mutants`` on
each level, after the directed cases for the survivors were added.

==========  ==========  ==========  ==============  ===================
Level       Lines       Branches    Mutants, all    Mutants, control
==========  ==========  ==========  ==============  ===================
Tile        100%        99.5%       29 of 30        20 of 20
Cluster     99.3%       99.1%       29 of 30        18 of 20
==========  ==========  ==========  ==============  ===================

Coverage is checked in CI from RTL freeze on, with the sign-off limit of 90%
of lines and branches at each level. Three places were left uncovered, and
each is excluded in the level's sign-off configuration with its reason, as in
the following table. With the exclusions both levels reach 100% of lines and
branches (``signoff run --only coverage``, 78 s for the tile and 70 s for the
cluster on three threads).

==============================  ==========  ======================================
Place                           Levels      Reason
==============================  ==========  ======================================
``sdm_seq``, fourth LOOP guard  both        the outcome of a fourth nested LOOP is
                                            undefined (interface, section 3.3)
``sdm_cfg``, undefined op       cluster     the router sends only defined ops; the
                                            tile bench covers it
``sdm_router``, default state   cluster     five states in three bits, no input
                                            leads to the unused codes
==============================  ==========  ======================================

Four survivors remain. Each was analysed by hand, and none has been proved
unobservable. They are listed in the following table.

===========  ====================================  ============================
Survivor     Change                                Why no port shows it
===========  ====================================  ============================
Tile 14      ``u_seq.buffer_last[1]`` stuck at 0   moves a fetch from the loop
                                                   buffer to the program RAM,
                                                   which holds the same bundle
Cluster 109  ``following_written`` stuck at 0      the same: only the RAM
                                                   enable differs
Cluster 16   ``u_core_reset.rst_async_n`` never    delays the router's reset
             reset                                 by one cycle at assertion;
                                                   the release is unchanged
Cluster 95   ``pipe_busy`` misses two stages       busy falls two cycles early
                                                   after a run that starts
                                                   with a HALT; no packet can
                                                   reach the tile that early
                                                   through the fabric port
===========  ====================================  ============================

3 Known weaknesses
==============================================================================

The following are not shown by any test.

* A tile whose reset synchronizer releases one cycle after the router's
  (model-checking case L3) is covered by an argument only: the clock-crossing
  FIFO's pointer synchronizers delay the first packet by more than that. A
  bench cannot force one synchronizer without reaching inside the design.
* The stop-answered-when-idle rule (case L2) fails at tile level when broken,
  but the cluster bench cannot show it, because the fabric round trip is longer
  than the pipeline drain.
* Response latency of the configuration link is not specified, so the tile
  bench checks only that no response comes before its packet is served.
* Whether the loop buffer or the program RAM served a fetch cannot be seen at
  the ports. Only power shows it.

4 Other checks
==============================================================================

``scripts/xcheck.sh`` simulates the cluster RTL in Icarus, four-state, through
power-up, each reset alone and both together in mid-traffic, and fails when
any control output is unknown after a reset. It passed with 4,330 samples. It
was seen to fail on a copy of the RTL with the reset of ``bvalid_q`` removed.
The Murphi models and their results are described in the model-checking
chapter of the specification.

On the routed tile and the routed cluster, ``signoff run`` passed its
gate-level simulation (the bench on the synthesized and the final netlist,
from random starts and from all ones), equivalence with the synthesized
netlist, equivalence with the RTL, LVS and the crossing check
(``runs/tile_eco_3.rst``, ``runs/cluster_signoff_3.rst``). The own scan
shift simulation flushed a pattern through the tile's 8 chains and the
cluster's 54 chains (tiles as black boxes of one flop a chain) on the final
netlists of both levels of those runs.
