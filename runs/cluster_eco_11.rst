==============================================================================
Cluster on the derated tile views: route 8, repair 11, sign-off 11
==============================================================================

1 Run
==============================================================================

Every level was built again from an empty build folder with the flow of
the derated views (runs/tile_views_derated.rst). The repair stage's second
routing of nets at router markers came in after the tile's repair had run
and before the cluster reached its repair; with no marker left, the tile's
repair does not use it. The steps of ``make
signoff`` were run one by one, with the tile's sign-off beside the
cluster's synthesis, and the cluster's placement first tried beside the
tile's route on views of the placed tile:

=====================================================  =======  ========
Step                                                   Threads  Time
=====================================================  =======  ========
Tile, RTL to GDS (``make tile-final``)                 8        106 min
Tile views and latencies (``make tile-views``)         4        7.5 min
Tile sign-off 4 (beside the cluster)                   4        9 min
Cluster synthesis to placement                         4        12 min
Cluster tree (with its report)                         8        12 min
Cluster global route and its hold repair               8        35 min
Cluster detailed route                                 8        over 130 min,
                                                                unfinished
Cluster repair 11, fill, final report and GDS          8        not run
Cluster sign-off 11, own checks and revision B         8, 1     not run
=====================================================  =======  ========

The cluster's steps up to global route took about an hour; its detailed
route is the longest step, and as in repair 10 the repair's full reroute
takes about an hour more. The cluster's placement on views of the placed
tile (12.5 minutes, beside the tile's route) was
not used: the routed tile's LEF differs from the placed tile's in its
obstructions, which reach from x = 0.133 to 122.051 um where the placed
tile's reach from 2.16 to 121.23 um, since the routed wires run nearer the
die's edges (both written by ``tile_abstract.tcl``, compared with diff), so
the cluster's synthesis ran again on the new LEF.

The tile came out as in sign-off 3: sign-off 4 passes all 27 checks with
the same figures (setup +11.2 ps at SS, hold +3.3 ps at FF, 51.99 mW,
3,958 um2 of cells, 270,466 um of wire), so the tile flow repeats exactly
at its fixed thread count.

2 Cluster stages
==============================================================================

::

   tree:          8,339 hold buffers in four rounds, to a 10 ps margin
   after tree:    setup +29.6 ps at SS, hold +1.0 ps at FF in the stage
                  report (tree 8 on the old views: +114.6 ps and +6.2 ps)
   global route:  no overflow; 4,964 hold buffers to a 20 ps margin;
                  setup -4.0 ps at SS (TNS -4.0 ps), hold -14.8 ps at FF
                  (TNS -226.3 ps) after its repair
   detailed route: markers after passes 0 to 7: 13,245, 2,955, 2,463,
                  456, 207, 108, 84, 61; 375,455 um of wire after pass 6;
                  pass 7, the first on guide tiles, ran about 45 minutes
                  on one thread; still running when the run ended

The views ask about 12.7 ps more hold of each tile input at FF and give
tile outputs about 13 ps earlier at FF, and the slack left for setup at
SS after the tree's hold repair fell from +114.6 to +29.6 ps.

3 Results
==============================================================================

The run ended before the cluster's repair finished, so route 8 has no
repair, sign-off or own checks yet, and this revision's cluster figures are
those above. The cluster's last sign-off stays sign-off 10, on the earlier
views (runs/cluster_eco_10.rst). The derated views' effect on that
database is measured in runs/tile_views_derated.rst (section 3): hold at
FF -3.7 ps and setup at SS -1.9 ps, so the repair on the derated views has
about 4 ps of hold at FF and 2 ps of setup at SS to win back against
repair 10, with some 13 ps more hold asked of each tile input.

4 Open
==============================================================================

* Route 8's repair, sign-off 11, the own checks and revision B on the
  derated views: to run next (``make cluster-final`` from the routed
  database, then the rest of ``make signoff``).
* The run time of ``make signoff`` as one command was not measured; the
  steps above were.
* Skew at SS (141.9 ps flat in sign-off 10, limit 100 ps). The mid
  arrivals of sign-off 10's databases at SS, read with a scratch script
  over every ``clk_core`` sink, break it down as follows:

  ::

     tile registers, mean per tile   472.3 (u_tile5) to 499.1 ps (u_tile0)
     tile registers, spread in one tile        about 36 ps
     tile SRAM clock pins            about 54 ps before their tile's
                                     registers; earliest 409.5 ps (u_tile5)
     top registers (g_link stages)   457.7 to 519.5 ps
     u_router                        up to 551.4 ps, behind the repair's
                                     clock repeaters (next latest 519.5 ps)

  The plan's budgets (40 ps within a tile, 40 ps between the levels, the
  SRAM clocks about 50 ps early) add up to more than the 100 ps limit once
  the SRAM pins count as sinks. In one tile alone the earliest SRAM pin and
  the latest register stand about 81 ps apart (u_tile5: 409.5 ps against
  about 490 ps), so the limit holds only if the tile pins arrive together
  (the 27 ps spread between the tiles is the trunk's), the top's registers
  stay within the tiles' register range, and the router's repeaters come
  off the latest path. These are tree changes at both levels, for the next
  run. Of them only a smaller SRAM lead was tried, at the tile's tree stage
  alone (runs/tile_cts_lead_trial.rst): 35 ps in place of 50 cost no hold
  buffers and no slack there.
