==============================================================================
sdm_tile route 4: the committed tile rebuilt from an empty build folder
==============================================================================

1 Run
==============================================================================

The tile was rebuilt with ``make tile-final`` from an empty build folder at
commit 3e25840, eight threads, with the cluster's placement running beside
it on four threads. The scripts are those of route 3, so this run tests
that the committed files reproduce it and measures the flow's run time on
a machine that is not otherwise loaded.

2 Result
==============================================================================

The database is the same as route 3's: 2,852 hold buffers after the tree,
947 more at global route, 267,687 um of wire and 272,367 vias, and the
sign-off figures agree to the digit (setup -5.322 ps at SS, hold -4.164 ps
at FF). The run time of each stage is given in the following table.

=======================================  ==========
Stage                                    Run time
=======================================  ==========
Synthesis                                0 min 53 s
Floorplan, macros, taps and grid         1 min 17 s
Placement and repair                     5 min 17 s
Clock tree and hold repair               2 min 57 s
Global route and repair                  7 min 57 s
Detailed route (7 iterations)            46 min 53 s
Fill, final report and GDS               2 min 35 s
Total, wall clock                        69 min
=======================================  ==========

The detailed router went from 8,324 markers after its first pass to 927,
535, 9, 3, 3 and 0. Route 3's 1 h 50 min came from running at the lowest
priority beside the cluster's runs.

3 Not checked
==============================================================================

The final report of the flow shows the same misses as sign-off: setup
-3.67 ps (3 endpoints) and hold -11.09 ps at FF on
``u_seq.u_ram_hold.q[119]`` to ``u_seq.ram_fresh`` (4 endpoints). They
are not repaired in this run.
