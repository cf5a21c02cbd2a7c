# Tagus-SDM

Tagus-SDM is the program sequencer and data-memory cluster of a six-core VLIW
audio DSP, built on ASAP7 for a 900 MHz core clock. The cluster `sdm_cluster`
holds six identical tile partitions `sdm_tile`, one for each core, and the
shared logic that serves them: a 128-bit AXI4 port on the 533 MHz fabric
clock, its clock-crossing FIFOs, and a router that turns fabric transactions
into configuration and DMA packets for the tiles. Each tile contains a
sequencer with a three-level zero-overhead loop stack and a loop buffer, two
address units with linear, modulo and bit-reversed modes, a crossbar with
bank-conflict replay, eight 64-bit data banks and two program RAMs.

![Routed tile](runs/sdm_tile_routed.png)

![Routed cluster, M1 to M6](runs/sdm_cluster_routed.png)

The RTL is frozen, and both outlines are fixed (specification, section 5.3).
Both levels are routed to GDS with no router marker and have been through a
whole `signoff run`. The tile passes every check except two, which stand in
`signoff/pending` with their figures: hold at FF (-12.9 ps on 56 scan paths)
and eight scan ports without port buffers. The repair stage on the routed
database that is meant for both (`make tile-eco`) does not yet route clean.
The cluster fails setup by 10.1 ps inside its router, hold by up to 21.1 ps
at FF, the slew limit on 305 pins, the static drop of its share (1.6% and
1.7% against 1.4%) and the port buffers of four scan ports; the list is in
`signoff/pending`. The flat clock tree misses its insertion limit by 34 ps
at SS. The design is **not signed off**.

## Targets and results

The following table compares the specification's targets with the latest
measured figures and names the run that gave each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 900 MHz (1.111 ns) | tile setup +8.6 ps; cluster -10.1 ps on 5 router paths (TNS -22.9 ps); flat across both levels -10.1 ps (routed, extracted) | runs/tile_route_5.rst (runs/signoff.csv), runs/cluster_signoff_1.rst |
| Hold at FF | met | tile -12.9 ps on 56 scan paths (TNS -191.5 ps); cluster -21.1 ps on 187 paths (TNS -788 ps); flat -23.5 ps | runs/tile_route_5.rst, runs/cluster_signoff_1.rst |
| Fabric clock | 533 MHz (1.876 ns) | met at every corner (routed) | runs/cluster_signoff_1.rst |
| Clock offset between the levels | top registers within 10 ps of the tiles' port registers | +5.6 ps at SS, -6.0 ps at FF (flat, routed) | runs/cluster_signoff_1.rst |
| Tile cells | about 26,000 (first estimate) | 26,246 routed (taps and fill aside), 18,555 without buffers and ties, 20,690 at synthesis | runs/tile_route_5.rst |
| Cluster own cells | about 12,000 (first estimate) | 27,566 routed, 20,182 placed | runs/cluster_route_1.rst, runs/cluster_place_9.rst |
| Tile utilization | 54% at the floorplan | 54.1% | specification, section 5.3 |
| Tile outline | about 2:3 portrait | die 123.424 x 182.976 um, core 119.07 x 178.47 um (1.499), fixed | specification, section 5.3 |
| Cluster outline | about 4:1, channels of at most 10 um | die 805.552 x 211.410 um (3.81:1), 9.2 um channels, 23.2 um south strip, fixed | `make own-outline` |
| SLVT share | at most 25% of cells | tile 8.2%, cluster 5.2% (routed) | `make own-vt-share` |
| Sustained access rate | at least 198 per 100 cycles | 200 (tile and cluster benches) | `make bench` |
| Insertion delay, skew | at most 590 ps, 100 ps | flat over every clk_core sink, macros included: 623.9 ps and 142.7 ps at SS, 447.8 ps and 106.6 ps at FF (the SRAM clocks lead by design) | `make own-clock-tree`, runs/cluster_signoff_1.rst |
| Static IR drop | 2% per rail (0.6% tile, 1.4% top) | tile VDD 0.47%, VSS 0.47%; cluster VDD 1.61%, VSS 1.72% at the tiles (over) | runs/tile_route_5.rst, runs/cluster_signoff_1.rst |
| Power | none | tile 51.7 mW at TT on the workload (42.7 mW of it in the SRAMs); cluster 316.9 mW (310.3 mW of it in the six tiles, each at its own 51.7 mW) | runs/tile_route_5.rst, runs/cluster_signoff_1.rst |
| DRC, LVS | clean | tile DRC clean (258 rules), LVS clean; cluster DRC clean on the 357 of 1,782 windows that the command sampled, LVS clean; no router marker at either level | runs/tile_route_5.rst, runs/cluster_signoff_1.rst |
| Revision B budgets | execution 720 ps, fabric 940 ps | flat, both routed levels: setup -10.1 ps at SS (the router path above, not a port), +160.8 ps at FF | `make own-revision-b`, runs/cluster_signoff_1.rst |

## Use

The tools are those installed on the machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, rumur and the
`signoff` command, which is the project's sign-off and is required.
`scripts/install_deps.sh` installs the Debian packages the checks use and
fails when a tool is missing.

| Command | What it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: lock, design, bench, coverage and mutants of both levels, the tile through global placement with its floorplan and constraint checks, the cluster through synthesis, and `signoff run --early` on both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make model` | the two Murphi models of the link and the memory pipeline (about 1.5 minutes) |
| `make tile-place` | the tile from RTL through repaired placement |
| `make cluster-abstract cluster-place` | tile views from the placed tile, then the cluster through placement |
| `make tile-cts tile-grt tile-route tile-final` | the tile's clock tree, global route, detailed route and GDS |
| `make tile-eco` | the repair on the tile's routed database (`5_4_eco.odb`), not yet used by `tile-final` |
| `make tile-views` | the tile's LEF, Liberty for each corner and clock latencies from its routed database |
| `make cluster-cts cluster-grt cluster-route cluster-final` | the cluster's clock tree, global route, detailed route and GDS |
| `make cluster-sources` | the bump feed points of the cluster's drop analysis (`signoff/sdm_cluster_sources.toml`) |
| `make images` | the pictures of the routed tile and cluster in `runs/`, from their GDS |
| `make signoff` | every level from RTL to GDS, then `signoff run` on each level and the own checks; it lists what failed |
| `make own-revision-b` | flat timing of both levels at revision B's budgets, a measurement |
| `make xcheck` | four-state simulation: no control output unknown after each reset |
| `make own-checks` | the project's own checks that `signoff` does not make: flat timing, clock tree, SLVT share, outline, scan shift |

`build/` holds every generated file. Each flow stage depends on the content
of its inputs, so an edit that changes nothing reruns nothing.

## Documents

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the model checking in `doc/model_checking.rst`, the design
review table in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Each deciding run has a record in `runs/`, and
`runs/runs.csv` lists them all.
