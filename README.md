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
The tile is routed to GDS with no router marker and **passes all 27 of its
`signoff run` checks** with its leaf-balanced clock tree and its repair
stage (`make tile-final`, sign-off 3, record in `runs/tile_eco_4.rst`);
built again from an empty build folder it gave the same figures (sign-off
4, `runs/cluster_eco_11.rst`). The tile's Liberty views carry the tile's
derated check margins and, in the fast view, the earliest output arrivals
(`runs/tile_views_derated.rst`): the views as `write_timing_model` writes
them had let the cluster read hold at FF about 9 ps better than flat timing
does. The cluster built on the derated views (route 9 with repair 11, flow of b1695c5, `runs/cluster_eco_11.rst`) routes to GDS with no router marker, and its sign-off 11 fails 2 of its 29 checks: setup at SS by 12.0 ps on 11 endpoints (the enable of `g_link[0]`'s request clock gate, and store-data inputs of tiles 3 and 4), hold at FF by 8.7 ps on 30 endpoints (`g_link[5]` registers fed by tile 5's response outputs), and port skew at FF (61.1 ps against 55.6 ps, a router register behind the repair's clock repeaters). Its last passing sign-off, sign-off 10, was on the earlier views (`runs/cluster_eco_10.rst`). A second repair on the routed database (`make cluster-patch`, repair 12, `runs/cluster_patch_12.rst`) took all three misses to setup +10.0 ps at SS and hold +2.6 ps at FF on its own estimates, with 510 cells swapped to their SLVT twins, 144 delay buffers and a clock buffer of its own for the late scan-end register, but its router left 316 markers, 227 of them between nets that it had not changed, through every pass and both marker rounds; it is therefore not in the chain to GDS, and sign-off 11 stands. Both repair stages judge hold at the fast corner
in an OpenROAD session of that corner alone, since a session with both
corners loaded read some resistive clock nets at FF 25 ps too fast and let
a hold miss through to sign-off. Flat across both levels of sign-off 10's databases, insertion delay, setup, the skew at FF and the clock offset between the levels at both corners met their limits, while the skew at SS (141.9 ps, with the SRAM clocks leading by design) and hold at FF on two top registers fed by tile 5 (-3.0 ps) did not, and revision B's budgets missed setup at SS on the tiles' store-data inputs (-74.6 ps); these are the project's own checks, listed in `signoff/pending`, and on route 9 with repair 11 the flat clock tree reads insertion 593.4 ps at SS (over 590 ps) and skew 143.6 ps at SS and 141.8 ps at FF (over), and revision B setup -63.9 ps at SS with a 20.0 ps offset between the levels at SS (`runs/cluster_eco_11.rst`). The offset between the
levels is centred by moving the top's branch root 54 um west along the
south strip, since the wire that this adds delays both corners alike,
where a buffer in front of the root had moved the slow corner about twice
as far as the fast one (`runs/cluster_root_shift.rst`).
The design is **not signed off** at all of its targets.

## Targets and results

The following table compares the specification's targets with the latest
measured figures and names the run that gave each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 900 MHz (1.111 ns) | tile setup +11.2 ps (signed off); cluster on the derated views -12.0 ps at SS on 11 endpoints (sign-off 11, route 9 with repair 11, over); repair 12 +10.0 ps on its own estimates, not routed clean; sign-off 10 on the earlier views +13.5 ps; flat across both levels of sign-off 10 +0.4 ps (routed, extracted) | runs/tile_eco_4.rst (runs/signoff.csv), runs/cluster_eco_11.rst, runs/cluster_eco_10.rst |
| Hold at FF | met | tile +3.3 ps at the worst corner (signed off); cluster on the derated views -8.7 ps on 30 g_link[5] registers fed by tile 5 (sign-off 11, over); sign-off 10 on the earlier views +0.3 ps; flat on sign-off 10's databases -3.0 ps (over); flat on sign-off 11's -7.4 ps (TNS -60.0 ps, over); repair 12 +2.6 ps on its own estimates, not routed clean | runs/tile_eco_4.rst, runs/cluster_eco_11.rst, runs/cluster_eco_10.rst, runs/own_flat_stitched.rst, runs/cluster_patch_12.rst |
| Fabric clock | 533 MHz (1.876 ns) | met at every corner (signed off) | runs/cluster_eco_10.rst |
| Clock offset between the levels | top registers within 10 ps of the tiles' port registers | route 9 with repair 11: 20.0 ps at SS (over), 7.8 ps at FF (flat, routed); sign-off 10's databases +6.6 ps at SS, -5.1 ps at FF | runs/cluster_eco_11.rst, runs/cluster_patch_12.rst, runs/cluster_eco_10.rst, runs/cluster_root_shift.rst |
| Tile cells | about 26,000 (first estimate) | 28,660 routed (as counted by the SLVT check, macros aside), 20,690 at synthesis | runs/tile_eco_4.rst |
| Cluster own cells | about 12,000 (first estimate) | 33,950 routed (as counted by the SLVT check, tiles aside; 230 of them delay buffers of the repair), 19,858 placed | runs/cluster_eco_10.rst, runs/cluster_place_11.rst |
| Tile utilization | 54% at the floorplan | 54.1% | specification, section 5.3 |
| Tile outline | about 2:3 portrait | die 123.424 x 182.976 um, core 119.07 x 178.47 um (1.499), fixed | specification, section 5.3 |
| Cluster outline | about 4:1, channels of at most 10 um | die 805.552 x 211.410 um (3.81:1), 9.2 um channels, 23.2 um south strip, fixed | `make own-outline` |
| SLVT share | at most 25% of cells | tile 7.6%, cluster 4.7% (route 9 with repair 11, sign-off 11's netlists) | `make own-vt-share`, runs/cluster_eco_11.rst |
| Sustained access rate | at least 198 per 100 cycles | 200 (tile and cluster benches) | `make bench` |
| Insertion delay, skew | at most 590 ps, 100 ps | flat over every clk_core sink of sign-off 10's databases, macros included: 586.6 ps and 141.9 ps at SS (skew over), 408.2 ps and 96.9 ps at FF (the SRAM clocks lead by design); sign-off 11's port skew at FF 61.1 ps against 55.6 ps (over) | `make own-clock-tree`, runs/cluster_eco_10.rst, runs/cluster_eco_11.rst |
| Static IR drop | 2% per rail (0.6% tile, 1.4% top) | tile VDD 0.51%, VSS 0.59%; cluster VDD 0.94%, VSS 0.89% (sign-offs 10 and 11) | runs/tile_eco_4.rst, runs/cluster_eco_10.rst, runs/cluster_eco_11.rst |
| Power | none | tile 52.0 mW at TT on the workload; cluster 319.3 mW (each tile counted at its own 52.0 mW) | runs/tile_eco_4.rst, runs/cluster_eco_10.rst |
| DRC, LVS | clean | tile DRC clean on the 50 of 247 windows that the command sampled, LVS clean; cluster (sign-off 10) DRC clean on the 357 of 1,782 windows that the command sampled, LVS clean; sign-off 11 DRC clean on its 357 sampled windows, LVS clean; no router marker at either level | runs/tile_eco_4.rst, runs/cluster_eco_10.rst, runs/cluster_eco_11.rst |
| Revision B budgets | execution 720 ps, fabric 940 ps | flat, both routed levels: setup -74.6 ps at SS on the tiles' store-data inputs, +137.7 ps at FF | `make own-revision-b`, runs/cluster_eco_10.rst |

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
| `make tile-eco` | the repair on the tile's routed database (`5_4_eco.odb`), which `tile-final` takes |
| `make tile-views` | the tile's LEF, Liberty for each corner and clock latencies from its routed database |
| `make cluster-cts cluster-grt cluster-route cluster-eco cluster-final` | the cluster's clock tree, global route, detailed route, repair on the routed database (`5_4_eco.odb`) and GDS |
| `make cluster-patch` | a second repair on the repaired cluster (flow variant `patch`: SLVT swaps, delay buffers, own clock buffers, with only the changed nets routed again); not yet taken by `cluster-final` |
| `make cluster-trial-root TRIAL_SHIFT=-60`, `make cluster-trial-trunk TRIAL_LAYER=M6` | trials on a copy of the routed cluster before repair, under `build/trials`: the top's branch root moved (um), or the trunk's guides moved to another layer; each is routed, extracted and its clock offset measured at both corners |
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
