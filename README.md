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
Both levels were last built from an empty build folder with the flow of
27eb5af, in which `scan_en` is timed in shift mode at both levels, from the
pin to every scan flop and clock gate with the tester's timing, and the
flow bounds its setup by the shift window from the clock tree on
(`runs/scan_enable_timing.rst`).

The tile is routed to GDS with no router marker and **passes all 27 of its
`signoff run` checks** (sign-off 5, `runs/scan_enable_timing.rst`), with the
same figures as sign-offs 3 and 4 (`runs/tile_eco_4.rst`); in shift mode its
4,184 scan enables are timed, with at least +5,344.4 ps of setup at SS and
+11.8 ps of hold at FF. The tile's Liberty views carry the tile's derated
check margins and, in the fast view, the earliest output arrivals
(`runs/tile_views_derated.rst`).

The cluster (route 10 with repair 13) routes to GDS with no router marker.
Its sign-off 12 ends SIGNOFF OPEN, 28 checks passed and slack open on its
`signoff/pending` row: setup at SS by 4.2 ps on 11 endpoints
(store-data inputs of tiles 3 and 4, and the enable of `g_link[0]`'s request
clock gate) and hold at FF by 8.1 ps on 27 endpoints (`g_link[5]` registers
fed by tile 5's response outputs), the paths that sign-off 11 missed on the
flow of b1695c5 (`runs/cluster_eco_11.rst`). Its port skew of `clk_core`
at FF, 55.4 ps against a limit of 55.6 ps, now meets it by 0.1 ps. In shift
mode its 5,027 scan enables and the six tiles' `scan_en` pins are timed, with at least +4,337.7 ps of setup at SS and +18.3 ps of
hold at FF. Its last passing sign-off, sign-off 10, was on the earlier tile
views (`runs/cluster_eco_10.rst`). Both repair stages judge hold at the fast
corner in an OpenROAD session of that corner alone, since a session with
both corners loaded read some resistive clock nets at FF 25 ps too fast.

A second repair stage, `make cluster-patch` (`flow/cluster/patch.mk`,
`flow/common/vt_swap.tcl`, `runs/cluster_patch_12.rst`), ran at 95b0ebb on
route 9 with repair 11 and left 316 router markers; it is outside the chain
to GDS and CI, and this flow's layout has not been through it.

The project's own checks on route 10 with repair 13 (`make own-checks`,
`runs/scan_enable_timing.rst`) read: flat setup -3.2 ps at SS and hold
-5.7 ps at FF (both over), the clock offset between the levels 20.0 ps at SS
(over) and 7.8 ps at FF; insertion delay 581.2 ps at SS (met) and skew
132.6 ps at SS and 130.8 ps at FF (over, from SRAM clocks that lead by
design to a router register behind the repair's clock repeaters); SLVT 7.6%
(tile) and 4.7% (cluster); outlines met; every scan chain of both levels
shifts a pattern through. Revision B's budgets miss setup at SS on the
tiles' store-data inputs (-63.5 ps). The misses are listed in
`signoff/pending`.

The design is **not signed off** at all of its targets.

## Targets and results

The following table compares the specification's targets with the latest
measured figures and names the run that gave each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 900 MHz (1.111 ns) | tile setup +11.2 ps (signed off, sign-off 5); cluster -4.2 ps at SS on 11 endpoints (sign-off 12, route 10 with repair 13, over); flat across both levels -3.2 ps (over); sign-off 10 on the earlier views +13.5 ps | runs/scan_enable_timing.rst (runs/signoff.csv), runs/cluster_eco_10.rst |
| Hold at FF | met | tile +3.3 ps at the worst corner (signed off); cluster -8.1 ps on 27 g_link[5] registers fed by tile 5 (sign-off 12, over); flat -5.7 ps (TNS -45.1 ps, over); sign-off 10 on the earlier views +0.3 ps | runs/scan_enable_timing.rst, runs/cluster_eco_10.rst |
| Fabric clock | 533 MHz (1.876 ns) | met at every corner (sign-off 12) | runs/scan_enable_timing.rst |
| Scan shift mode | setup and hold, 10 ns shift clock | tile setup +5,344.4 ps (at `scan_en`'s clock gates) and hold +33.9 ps at SS, hold +3.3 ps at FF, `scan_en` timed to all 4,184 scan enables (signed off, sign-off 5); cluster setup +4,337.7 ps at SS, hold -8.1 ps at FF on the func mode's g_link[5] paths, `scan_en` timed to all 5,027 scan enables and the six tiles' pins (sign-off 12) | runs/scan_enable_timing.rst |
| Clock offset between the levels | top registers within 10 ps of the tiles' port registers | route 10 with repair 13: 20.0 ps at SS (over), 7.8 ps at FF (flat, routed); sign-off 10's databases +6.6 ps at SS, -5.1 ps at FF | runs/scan_enable_timing.rst, runs/cluster_eco_10.rst, runs/cluster_root_shift.rst |
| Tile cells | about 26,000 (first estimate) | 28,660 routed (as counted by the SLVT check, macros aside), 20,690 at synthesis | runs/tile_eco_4.rst, runs/scan_enable_timing.rst |
| Cluster own cells | about 12,000 (first estimate) | 31,502 routed (as counted by the SLVT check, tiles aside; 505 of them delay buffers of the repair), 15,680 at synthesis | runs/scan_enable_timing.rst, runs/cluster_place_11.rst |
| Tile utilization | 54% at the floorplan | 54.1% | specification, section 5.3 |
| Tile outline | about 2:3 portrait | die 123.424 x 182.976 um, core 119.07 x 178.47 um (1.499), fixed | specification, section 5.3 |
| Cluster outline | about 4:1, channels of at most 10 um | die 805.552 x 211.410 um (3.81:1), 9.2 um channels, 23.2 um south strip, fixed | `make own-outline` |
| SLVT share | at most 25% of cells | tile 7.6%, cluster 4.7% (route 10 with repair 13) | `make own-vt-share`, runs/scan_enable_timing.rst |
| Sustained access rate | at least 198 per 100 cycles | 200 (tile and cluster benches) | `make bench` |
| Insertion delay, skew | at most 590 ps, 100 ps | flat over every clk_core sink of route 10 with repair 13, macros included: 581.2 ps and 132.6 ps at SS, 448.2 ps and 130.8 ps at FF (skew over; the SRAM clocks lead by design); sign-off 12's port skew at FF 55.4 ps against 55.6 ps (met) | `make own-clock-tree`, runs/scan_enable_timing.rst |
| Static IR drop | 2% per rail (0.6% tile, 1.4% top) | tile VDD 0.51%, VSS 0.59%; cluster VDD 0.94%, VSS 0.89% (sign-offs 5 and 12) | runs/tile_eco_4.rst, runs/scan_enable_timing.rst |
| Power | none | tile 52.0 mW at TT on the workload; cluster 319.3 mW (each tile counted at its own 52.0 mW) | runs/tile_eco_4.rst, runs/scan_enable_timing.rst |
| DRC, LVS | clean | tile DRC clean on the 50 of 247 windows that the command sampled, LVS clean (sign-off 5); cluster DRC clean on the 357 of 1,782 windows that the command sampled, LVS clean (sign-off 12); no router marker at either level | runs/tile_eco_4.rst, runs/scan_enable_timing.rst |
| Revision B budgets | execution 720 ps, fabric 940 ps | flat, both routed levels: setup -63.5 ps at SS on the tiles' store-data inputs, +144.2 ps at FF | `make own-revision-b`, runs/scan_enable_timing.rst |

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
