==============================================================================
Tagus-SDM specification
==============================================================================

.. Design, floorplan, clocking and budgets of the cluster

1 Design
==============================================================================

Tagus-SDM is the program sequencer and data-memory cluster of a six-core VLIW
audio DSP, built on ASAP7 for a core clock of 900 MHz. The cluster
``sdm_cluster`` contains six identical tile partitions ``sdm_tile``
(instances ``u_tile0`` to ``u_tile5``) and the shared logic that connects them
to a 128-bit AXI4 fabric port. The datapath of each core (execution slots,
register file and bypass network) is not part of the design and abuts the
cluster's north edge above its tile.

A tile issues one 128-bit bundle a cycle to its core's datapath and makes two
64-bit data accesses a cycle to eight word-interleaved banks (16 KB) when the
two accesses hit different banks. The shared logic turns fabric transactions
into configuration packets that carry program images, settings and DMA
accesses to the tiles.

The design is hardened at the two levels given in the following table. Each
level is signed off under ``signoff/<level>.toml``, which includes the
specification's limits from ``signoff/<level>.limits.toml``. The level,
instance, clock, mode and port names are fixed, because the limits use them.

===============  =========  ==============  ==============  ======================
Level            Instances  First estimate  Placed cells    Macros per instance
===============  =========  ==============  ==============  ======================
``sdm_tile``     6          26,000          21,000          2 ``fakeram_256x128``,
                                                            8 ``fakeram_256x64``
``sdm_cluster``  1          12,000          20,600 own      none of its own
Whole cluster               168,000         146,500         60
===============  =========  ==============  ==============  ======================

The placed figures are those of the first trial placements with repair
buffers and without taps or fill (runs ``tile_place_5`` and
``cluster_place_2``), and they replace the first estimates. The tile maps its
multiplexers into few complex cells, and the top's clock-crossing FIFOs,
outstanding tables and link stages hold about 5,000 flops. A hardened tile is
instantiated without parameter overrides, so its only parameter,
``LOOP_BUFFER_DEPTH``, is set as its default (section 3.4).

The RTL is frozen. The outlines of both levels are fixed from the frozen
RTL's synthesis area (section 5.3). A later change to the RTL needs a reason
from a report, a review finding or a failing test, and is named with that
reason in its commit and in the design review table.

2 Clocks, resets and modes
==============================================================================

2.1 Clocks
------------------------------------------------------------------------------

Two clocks enter the cluster, as listed in the following table. Each SDC clock
has the name of its port. The clocks are asynchronous to each other, and every
crossing between them passes through a clock-crossing FIFO of the top or a
two-flop synchronizer wrapper (``sdm_sync``).

============  =========  ========  ============================================
Clock         Frequency  Period    Domain
============  =========  ========  ============================================
``clk_core``  900 MHz    1.111 ns  six tiles, router, core sides of the FIFOs
``clk_fab``   533 MHz    1.876 ns  AXI4 port, fabric sides of the FIFOs
============  =========  ========  ============================================

2.2 Resets
------------------------------------------------------------------------------

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_fab_n``,
asserted asynchronously and released on its own clock. Each tile synchronizes
``rst_core_n`` itself, and the top has one synchronizer for each domain. The
synchronizer ``sdm_reset_sync`` has two stages. The first has asynchronous
assertion and gives ``rst_async_n``, which does nothing but gate the handshake
and valid outputs, so those fall as soon as the reset is asserted. The second
is two plain flops fed by the first and gives ``rst_sync_n``, the synchronous
reset of every other register. Both edges of ``rst_sync_n`` are therefore
timed paths. Registers are reset synchronously because the ASAP7 scan flops
have no asynchronous reset. The first stage uses the kit's flop with
asynchronous set and reset, which has no scan input, so it stays off the
chains. The following table gives the edges of the two outputs, counted in
edges of the domain's clock.

===============  ===============================  ===============================
Output           Asserted                         Released
===============  ===============================  ===============================
``rst_async_n``  at once                          2nd edge after the input rises
``rst_sync_n``   2nd edge after ``rst_async_n``   2nd edge after ``rst_async_n``
                 falls                            rises
===============  ===============================  ===============================

On release the output gates open two cycles before the registers leave reset.
The gated outputs still show the registers' reset values (0) in those cycles.

The tiles and the top synchronize ``rst_core_n`` apart, so they can leave
reset up to one core cycle apart. The first packet after a core reset must
not reach a tile earlier than two core cycles after the router's own
``rst_sync_n`` is released. The pointer synchronizer of the clock-crossing
FIFO alone gives this delay.

2.3 Reset of one domain alone
------------------------------------------------------------------------------

The outcome at the ports of each reset alone is given in section 6 of the
interface document. Each side of a clock-crossing FIFO is cleared by its own
domain's reset or by a synchronized copy of the other domain's reset, and both
sides leave reset only when both domains have, so neither side can see the
other's pointer jump to zero. The tiles keep running through a fabric reset
alone and may still owe responses, which is why the router drains and
discards them before the FIFOs reopen.

2.4 Modes
------------------------------------------------------------------------------

The design is signed off in the two modes of the following table.

=========  ==================================================  ===========
Mode       Clocks                                              ``scan_en``
=========  ==================================================  ===========
``func``   ``clk_core`` 1.111 ns, ``clk_fab`` 1.876 ns         0
``shift``  both 10 ns (100 MHz), on the same ports and names   tester
=========  ==================================================  ===========

In shift mode the tester drives ``scan_en`` 4 ns into the cycle, like the
other inputs, so the switch between shift and capture is timed from the pin
to every scan flop and clock gate.

Full scan uses mux-D flops of the ASAP7 SDFH family. A chain never mixes clock
domains, never ends on the first flop of a synchronizer, and holds at most
1,000 flops. A tile has eight chains, and the top has three ``clk_core``
chains and three ``clk_fab`` chains of its own (section 2 of the interface
document gives their port bits). Clock gates are the ASAP7 integrated clock
gate behind the wrapper ``sdm_clock_gate``, with its SE pin on ``scan_en``.

3 Tile
==============================================================================

3.1 Units
------------------------------------------------------------------------------

The tile contains the units in the following table, one module per file.

======================  =====================  ===================================
Unit                    Module                 Contents
======================  =====================  ===================================
Sequencer               ``sdm_seq``            PC and next-PC select, three-level
                                               loop stack, loop buffer, issue
                                               register, run and halt control
Address units           ``sdm_agu`` (x2)       eight register sets each, linear,
                                               modulo and bit-reversed post-modify
Crossbar                ``sdm_xbar``           bank decode, conflict arbitration,
                                               replay, DMA insertion and time-out,
                                               read hold registers, return mux
Data banks              ``sdm_bank`` (x8)      one ``fakeram_256x64`` each behind
                                               ``sdm_sram_bank``
Program RAM             ``sdm_sram_prog``      one ``fakeram_256x128`` each, 256
                        (x2)                   bundles, selected by PC bit 8
Configuration endpoint  ``sdm_cfg``            packet decode, settings and program
                                               writes, DMA requests and responses
======================  =====================  ===================================

A data word is 64 bits, and the banks are interleaved by word address bits
2:0. The bundle field layout is given in section 3.2 of the interface
document. The tile decodes the sequencer and slot fields and drives the whole
bundle to the datapath.

3.2 Pipeline and memory timing
------------------------------------------------------------------------------

The pipeline is given in the following table, in cycles counted from the issue
cycle IS, in which the bundle stands in the issue register and on
``ex_bundle``. Section 3.1 of the interface document gives what the ports show
in each stage.

===========  =================================================================
Cycle        Work
===========  =================================================================
IS-2 (F1)    Next-PC select drives the program RAM address pins and the
             loop-buffer index
IS-1 (F2)    Program RAM output or registered loop-buffer output passes the
             source select into the issue register
IS           Both address units form their addresses and post-modify, and
             bank conflicts are found and registered
IS+1, IS+2   Addresses wait for the store data, which arrive in IS+2
IS+3 (M)     Loads and stores access their banks
IS+4 (R)     Read data are captured in per-slot hold registers and pass the
             return mux into the load register
IS+5 (O)     Load data stand on ``ex_ld0_data`` and ``ex_ld1_data``
===========  =================================================================

Loads and stores take their banks in the same stage, so only the two accesses
of one bundle can meet on a bank, and a bundle has at most one conflict. A
stream of bundles whose two accesses hit different banks runs at one bundle
and two accesses a cycle. The sustained workload of the testbench must
measure at least 198 accesses per 100 core cycles in every tile (figure
``bench_access_rate_pct``).
Memory timing is interlocked in the sense of *Programmable DSP Architectures:
Part II* (Lee), section 2.1 "Interlocking". The hardware delays the bundle
when two of its accesses contend for a bank, and a program is correct whatever
its bank use, only slower. The conflict is found in IS and carried down the
pipeline in a register, so ``ex_stall`` and the stall of fetch, both address
units and the loop counters come from a flop with a whole cycle to fan out.
The losing access is replayed in the next cycle, which costs exactly one
cycle. The order of the two accesses is given in section 3.6 of the interface
document.

A stall freezes every stage of the tile and of the datapath except the
replayed access, and all latencies count unstalled cycles. A macro's output
changes at every enabled edge and is unknown after an edge with chip enable
low, so every read, from a bank or a program RAM, is captured in a hold
register in the cycle after its access, whatever the stall. DMA takes a bank
only in a cycle in which no core access of stage M or of a replay wants it.

Load data reach the execution pins five unstalled cycles after issue, within
the limit of six. The return from eight banks to the north edge has the whole
R cycle, and the execution share of section 8 holds only the load register's
clock-to-output path and the port buffer.

3.3 Sequencer
------------------------------------------------------------------------------

The program counter is 9 bits wide and addresses 512 bundles in two program
RAMs. The loop stack has three levels, each with a 9-bit start, a 9-bit end and
a 16-bit count. The next-PC order, the loop rules and the cases left undefined
are given in section 3.3 of the interface document. The innermost active level
is tested first, and an outer level counts only when the inner one exits, in
the same cycle, so nested loops that share an end address cost no cycle.

A LOOP or JUMP is decoded as it moves from F2 into IS, so its effect is held in
registers when the next F1 select is made. The least distance from a LOOP to
its loop end is therefore one bundle, and a loop body can be a single bundle.
The following table shows a LOOP at address ``p`` with end ``p + 1`` and count
3.

=====  ===================================  =========  ==============
Cycle  F1 selects                           F2         IS
=====  ===================================  =========  ==============
t      ``p + 1`` (PC + 1)                   ``p``      ``p - 1``
t+1    ``p + 1`` (loop back, count 3 to 2)  ``p + 1``  ``p`` (LOOP)
t+2    ``p + 1`` (loop back, count 2 to 1)  ``p + 1``  ``p + 1``
t+3    ``p + 2`` (count 1, level removed)   ``p + 1``  ``p + 1``
t+4    ``p + 3``                            ``p + 2``  ``p + 1``
t+5                                         ``p + 3``  ``p + 2``
=====  ===================================  =========  ==============

A JUMP selects its target in F1 of the cycle in which the JUMP stands in IS.
The bundle fetched behind it is discarded, and ``ex_bundle_valid`` is 0 for
one cycle, so a JUMP costs one cycle.

The next-PC select is the tile's main single-cycle risk. The loop-end
compares, count tests, nesting priority and PC mux drive the program RAM
address pins within one cycle, and the program RAM clock arrives about 50 ps
early (section 6.1). The path has 1,111 - 33 (setup uncertainty) - 50 (early
SRAM clock) - 55 (SRAM setup, derated) = 973 ps, or about 927 ps of path delay
at the 1.05 derate. This figure rests on the SRAM model and is an estimate.
The count test must not put a 16-bit compare in that path, which a registered
flag beside each count avoids.

3.4 Loop buffer
------------------------------------------------------------------------------

The loop buffer holds ``LOOP_BUFFER_DEPTH`` bundles in flops and has a
registered output, so it has the same two-cycle latency as the program RAM and
a change of source leaves no empty issue slot. Its fill and use rules are given
in section 3.4 of the interface document.

``LOOP_BUFFER_DEPTH`` is 14, and 8 to 14 is accepted. It was set after the
first trial placements to the value that brings the placed tile (repair
buffers in, no fill, tap or decap cells) nearest to the first estimate of
26,000 cells. The size is counted after placement because the SRAM inputs
draw repair buffers that synthesis does not show. At 12 the tile placed
20,675 cells, and at 14 it places 20,980 (20,700 at synthesis), so the end of
the range is nearest and the estimate was corrected instead (section 1).

3.5 Address units
------------------------------------------------------------------------------

Each address unit holds eight register sets (address, step, base, length and
mode) and supports linear, modulo (circular-buffer) and bit-reversed
post-modify, following *Programmable DSP Architectures*, chapter 4
(Brogioli), section "Addressing modes". The exact arithmetic of each mode is
given in section 3.5 of the interface document. The address is formed and the
set post-modified in IS, so the next bundle that names the set sees the new
value.

3.6 Configuration endpoint and DMA
------------------------------------------------------------------------------

The endpoint decodes the request packets of section 4.1 of the interface
document, writes the settings registers of section 4.4 and the program RAMs,
and makes DMA accesses. A DMA access waits for an idle bank cycle. The wait
limit DMA_TIMEOUT (1,024 core cycles after reset) counts once per fabric
transaction, because the count restarts only with a packet whose
``cfg_req_first`` is 1 (section 4.3). A DMA that waits on a busy bank
therefore holds the fabric port for at most that limit, although AXI4 write
data are in order and every later transaction waits behind it.

3.7 SRAM wrappers
------------------------------------------------------------------------------

Each macro stands behind a wrapper (``sdm_sram_bank``, ``sdm_sram_prog``). The
macros are simulated with the project's own models, under the macros' names,
because the kit's model ORs the write data into the stored word and reads
unknown data from a word never written.
The kit provides a typical view only, so sign-off derates the macros by 10%.
This gives about 240 ps from clock to data (218 ps typical) and 55 ps of setup
(50 ps typical). Every timing figure on an SRAM path is an estimate.

4 Top
==============================================================================

The top contains the units in the following table.

==========================  ============  ==================================
Module                      Clock         Function
==========================  ============  ==================================
``sdm_axi_port``            ``clk_fab``   AXI4 slave port with 128-bit data,
                                          ordering and responses
``sdm_async_fifo``          both          clock-crossing FIFOs with
                                          Gray-coded pointers and flop
                                          storage
``sdm_crossing_control``    both          reset handshake of the
                                          clock-crossing FIFOs
``sdm_router``              ``clk_core``  packets from transactions, credits,
                                          response merge
``sdm_link_stage``          ``clk_core``  request link register stage at
                                          each tile
==========================  ============  ==================================

The router turns each AXI beat into packets for one tile (section 5.2 of the
interface document). The request link is one pipelined bus along the south
strip, with a register stage at each tile, and the router keeps two credits
for each tile (section 4.1 of the interface document). Responses return to the
router on a pipelined merge chain. Transactions are served one at a time, in
the order of their address handshakes, so a transaction waiting on a busy tile
holds the transactions behind it. The address map, transaction rules and error
responses are given in section 5 of the interface document.

5 Floorplan
==============================================================================

5.1 Tile
------------------------------------------------------------------------------

The tile is 2:3 portrait and starts at 54% utilization, counting standard
cells and macros over the core area. Data flow from the configuration endpoint
at the south edge to the execution port registers at the north edge, and the
macros are placed from that flow. The eight data banks stand in two columns of
four along the west and east edges. The kit's macros have their pins on one
side, so the west column is mirrored and all bank pins face the centre. The two
program RAMs stand at the south of the centre, one of them mirrored, with
their pins facing each other across the next-PC logic. The address units,
crossbar and return mux fill the centre, and the load, store and bundle port
registers sit along the north edge.

The tile's pins are placed as in the following table.

==========  ======================================================  =====
Edge        Ports                                                   Pins
==========  ======================================================  =====
North       ``ex_*``                                                388
South       ``cfg_req_*``, ``cfg_rsp_*``, clock, reset, scan        235
==========  ======================================================  =====

5.2 Cluster
------------------------------------------------------------------------------

The cluster is about 4:1. The six tiles stand in one row a few microns below
the north edge, ``u_tile0`` at the east end next to the router, with channels of at most 10 um
between the tiles and at both ends. The strip above the tiles holds the
execution port buffers. The shared logic runs along the south strip, and the
fabric logic sits at its east end. Each configuration link stage stands in
the band of 24 rows (6.48 um) under its own tile's south edge, where the
tile's configuration pins are: its registers, clock gates and the logic that
feeds only them are held there by a placement region. In the base revision the fabric pins are on
the east edge next to it, and in revision B on the south edge near the east
end. ``clk_core`` enters at the centre of the south edge, and ``clk_fab`` and
``rst_fab_n`` on the south edge near the east end, so revision B moves no
clock pin.

5.3 Sizes
------------------------------------------------------------------------------

The outlines were fixed at RTL freeze from the measured synthesis area of the
frozen RTL. They are derived in the following table.

=======================  ========================================  ==================
Quantity                 Derivation                                Value
=======================  ========================================  ==================
Macro area per tile      8 x 16.72 x 42 + 2 x 16.72 x 84 um2       8,427 um2
Cell area per tile       synthesis with scan flops                 3,064 um2
Tile core area           (8,427 + 3,064) / 0.54                    21,280 um2
Tile core, 2:3 portrait  rows of 0.27 um, sites of 0.054 um        119.07 x 178.47 um
Tile die                 core and a 2.16 um margin on each side    123.424 x 182.976 um
Tile pitch in the row    tile and a 9.2 um channel, on 0.432 um    132.624 um
Cluster width            2 x 9.504 + 5 x 132.624 + 123.424         805.552 um
Tile row origin          0.54 + south strip of 22.5 um, on 2.16    23.76 um
Cluster height           23.76 + 182.976 + 15 rows + 0.54, on rows  211.41 um
Cluster aspect ratio     805.552 / 211.41                          3.81
=======================  ========================================  ==================

The tile's core holds its cells and macros at 54.1% at the floorplan. The
tile abstract blocks M1 to M6 over the whole tile, so every horizontal wire of
the top runs in the south strip, which is sized for its wires rather than its
cells (15.9% of it is filled). A strip of 12 um overflowed in global routing
by 124,738, one of 18 um by 31,085, and by 13,590 once tile 0 stood next to the
router. The strip of 23.2 um left 5 (runs ``cluster_place_3``,
``cluster_place_5``, ``cluster_place_7`` and ``cluster_place_8``). The
cluster is therefore 3.81:1, against about 4:1 in the requirements, with
channels of 9.2 um between the tiles and end gaps of 9.5 um.

6 Clock and power
==============================================================================

6.1 Clock
------------------------------------------------------------------------------

The top builds a balanced ``clk_core`` trunk along the south strip to each
tile's clock pin at the middle of its south edge. It balances its own
registers to within 10 ps of the mean arrival at the tiles' port registers,
because the cluster's port budgets count from its own registers. The SRAM
clock pins are taken from the register tree about 50 ps early. This meets the
macros' 50 ps hold without hold buffers on the 868 SRAM inputs of a tile. The
budgets of the ``clk_core`` tree are given in the following table.

==================================================  =======  =======
Item                                                Budget   Limit
==================================================  =======  =======
Insertion delay in the top                          250 ps
Insertion delay in a tile                           280 ps
Insertion delay, total                              530 ps   590 ps
Skew between registers of a tile                    40 ps
Skew between the levels                             40 ps
Skew, total                                         80 ps    100 ps
Top registers from the mean at tile port registers  10 ps
SRAM clock pins ahead of the registers              50 ps
==================================================  =======  =======

The ``clk_fab`` tree serves only the fabric logic at the east end of the south
strip. It must stay within 200 ps of insertion delay and 10 ps of skew at the
fabric port registers, so that its clock terms fit the fabric margin of
section 8.3.

6.2 Power
------------------------------------------------------------------------------

The power grid is built by layer as in the following table. The top's own
standard cells have the tile's rails and straps.

========  ====================================  ================================
Layer     Tile                                  Top
========  ====================================  ================================
M1, M2    rails                                 rails
M4        macro supply pins                     none
M5        straps, and straps over the macros    straps
          joining their M4 pins
M6        straps, which are the supply pins     straps
M7        none                                  straps over everything, joined
                                                to the tiles' M6 pins
M8, M9    none                                  mesh
========  ====================================  ================================

In a tile the M5 straps run up to the top and bottom edges of each macro,
and in the top they run 0.54 um into each tile's halo, so that the last
rail of the rows next to a macro meets a strap every 5.4 um. Stopped at the
rows' halo, they missed that rail, which was then fed only from the
macro's sides.

The top's M7 straps are 0.64 um wide, the widest the layer allows, and run
every 2.7 um, alternating VDD and VSS; M7 carries almost no signal in the
top. The M8 and M9 straps are 1.92 um wide every 6 um, within the 2 um
width and 1 um spacing of wide straps on those layers. The top's drop sits
mostly in these three layers: with them taken as ideal, the drop of route 1
at the tiles fell from 1.61% to 0.57% (runs/cluster_place_10.rst). With the
wider straps, route 4 drops 0.94% (VDD) and 0.89% (VSS)
(runs/cluster_signoff_3.rst).

The top's supplies are fed at the flip-chip bumps, modelled as source points
on M9 under each bump pad. The drops of the two levels add, so the 2% static
drop allowed per rail is shared out as 0.6% inside a tile and 1.4% in the top.
The analysis assumes 1.5 mW for each ``fakeram_256x64`` and 2.5 mW for each
``fakeram_256x128``, or 17 mW of macro power a tile.

7 Layers and cells
==============================================================================

Signal routing uses the layers in the following table. M8 and M9 carry only
power.

===============  =============  ==============
Level            Signal layers  Supply pins
===============  =============  ==============
``sdm_tile``     M1 to M6       M6
``sdm_cluster``  M1 to M7       M9 (bumps)
===============  =============  ==============

SLVT cells may make up at most 25% of the cells of each level. LVT cells are
unrestricted.

8 Timing budgets
==============================================================================

8.1 Port budgets
------------------------------------------------------------------------------

Setup is signed off at the slow corner (SS, 0.63 V, 100 C) with 33 ps of setup
uncertainty and 5% OCV. Hold is also signed off at the fast corner, with 8 ps
of hold uncertainty. The port budgets are given in the following table. The
shares inside the cluster are path delays before derating, and the tile is
built to the revision B share from the start.

==========  ========  ========  ============  ===========  ==========
Interface   Period    Outside   Outside       Inside tile  Inside top
                      (base)    (revision B)
==========  ========  ========  ============  ===========  ==========
Execution   1,111 ps  645 ps    720 ps        220 ps       45 ps
Fabric      1,876 ps  750 ps    940 ps        none         840 ps
==========  ========  ========  ============  ===========  ==========

8.2 Execution interface
------------------------------------------------------------------------------

The execution budget counts, besides the path, the offset between the levels'
clock arrivals, the skew of the tile's port registers about their mean (half
of the 40 ps within a tile) and the OCV on the 530 ps clock path of the port
register, which launches an output and captures an input. The margin is
derived in the following table, in picoseconds.

==================================================  ======  ==========
Item                                                Base    Revision B
==================================================  ======  ==========
Period                                              1,111   1,111
Setup uncertainty                                   -33     -33
Outside the cluster                                 -645    -720
Left for the cluster                                433     358
Offset between the levels' clock arrivals           -10     -10
Port-register skew about the mean                   -20     -20
OCV on the port register's clock path (5% of 530)   -26     -26
Left for the path                                   377     302
Path, (220 + 45) x 1.05                             -278    -278
Margin                                              99      24
==================================================  ======  ==========

8.3 Fabric port
------------------------------------------------------------------------------

The fabric share is derived in the following table, in picoseconds.

==================================================  ======  ==========
Item                                                Base    Revision B
==================================================  ======  ==========
Period                                              1,876   1,876
Setup uncertainty                                   -33     -33
Outside the cluster                                 -750    -940
Left for the cluster                                1,093   903
Path, 840 x 1.05                                    -882    -882
Margin                                              211     21
==================================================  ======  ==========

The 21 ps of revision B must also hold the clock terms of ``clk_fab``. With
the tree limits of section 6.1, the OCV on the port register's clock path is
at most 10 ps and the port-register skew about the mean at most 5 ps, which
leaves 6 ps.

9 Revision B
==============================================================================

The base revision closes with the base budgets, and revision B tightens both
budgets to the revision B figures of section 8.1 and moves the fabric pins from
the east edge to the south edge, next to the fabric logic. Both revisions are
delivered. Revision B is a timing ECO on the routed base database and repairs
the paths that the tighter budgets break. The RTL, macros, tile placements,
power grid and clock tree stay frozen, and no clock cell is added, moved or
resized. The ECO may add or move at most the share of each level's cells given
in the following table.

===============  =====  =========================
Level            Share  Cells, at the estimate
===============  =====  =========================
``sdm_tile``     3%     780
``sdm_cluster``  6%     720
===============  =====  =========================

The ECO is a script on the base database, and any RTL or test change is a
patch that the build applies to a copy, so the base revision still rebuilds.
The ECO must prove equivalent to the base RTL and sign off under its own
configuration with the same limits, and it reports the cells it touched at
each level.

10 Model checking
==============================================================================

The protocol models and their results are kept in the following document,
which is included here.

.. include:: model_checking.rst
