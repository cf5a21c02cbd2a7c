==============================================================================
sdm_tile route 6: scan port buffers, global-route margins, hold in rounds
==============================================================================

1 Run
==============================================================================

The tile was built from synthesis with ``make tile-final`` (eight
threads). The clock tree and global route were run three times on the
same placement, and the third run was routed, filled and streamed. Its
database then went through ``signoff run signoff/sdm_tile.toml`` (four
threads) before the repair stage of ``runs/tile_eco_3.rst`` was added to
the chain.

2 Causes and fixes
==============================================================================

Port buffers. The flow's port buffering runs before global placement,
where the timing-driven placer's design repair removed the buffers of the
tied scan outputs, so the stitch joined each chain's last flop straight to
its port. The stitch now puts a ``BUFx2`` at each such port.

Hold at FF. Route 5 missed hold by 12.9 ps on ``scan_in[6]`` at sign-off,
where global routing had read +2.2 ps. The same path on route 5's
databases reads as follows (FF, ps):

==============================  ==============  ===============
Point                           Global route    Sign-off
==============================  ==============  ===============
Reference register (mean)       189.2           177.3
Capturing register              210.5           205.2
Port to ``SI`` data delay       36.5            28.1
Slack                           +2.2            -12.9
==============================  ==============  ===============

The estimates read every wire slower at FF than extraction does, and the
input budgets count from the registers' mean arrival, which moved 12 ps.
Global route's repair now keeps its own margins (``SDM_GRT_HOLD_MARGIN``,
``SDM_GRT_SETUP_MARGIN``). A hold margin of 25 ps took 5,269 hold buffers
(try 2 below) and left setup at -13.9 ps on the functional paths and
-41.3 ps on ``scan_en`` to the scan enables. ``scan_en`` is constant in both
sign-off modes, so its paths are now left out of the flow's setup repair
(``flow/common/flow_constraints.tcl``), and the hold margin is 16 ps.

Hold repair in rounds. One call of the resizer left 5,390 ps of hold TNS
below the margin after the tree, and a second and third call cleared it.
Hold repair now runs in rounds until a round gains less than 1%
(``flow/common/hold_repair.tcl``).

3 Result
==============================================================================

The three tree and global-route runs are compared in the following table
(global-route estimates at the worst corner).

=======================================  =========  =========  =========
Figure                                   Try 1      Try 2      Try 3
=======================================  =========  =========  =========
Hold repair                              one call   rounds     rounds
Hold margin at global route (ps)         25         25         16
``scan_en`` in setup repair              yes        yes        no
Hold buffers, tree                       3,075      3,982      3,982
Hold buffers, global route               5,443      5,269      2,283
Setup WNS, functional paths (ps)         n/a        -13.9      -2.7
Setup WNS with ``scan_en`` (ps)          -53.6      -41.3      n/a
Hold WNS (ps)                            n/a        +1.3       +2.4
Routed                                   no         no         yes
=======================================  =========  =========  =========

Tries 1 and 2 were stopped before detailed routing. The third run routed
in seven passes in 51 min (8,092 markers after the first, none after the last). Its
sign-off result is given in the following table.

================================  ==================================
Check                             Route 6 before repair
================================  ==================================
Setup WNS, SS                     -5.3 ps (ex_bundle_valid, 2 outputs)
Hold WNS                          +6.2 ps (all corners and modes)
Port buffers                      pass
DRC, LVS                          pass (50 of 247 windows), clean
IR drop                           pass
Power at TT                       51.9 mW
================================  ==================================

The two outputs are launched by the reset synchronizer's output flop,
which was clocked 35 ps after the registers' mean arrival. That is what
the repair stage of ``runs/tile_eco_3.rst`` corrects.

4 Not checked
==============================================================================

The tile's port registers now arrive 19 ps later than on route 5 at SS
(262.6 ps against 243.8 ps), from the clock buffers that the legalization
after global route moved. The cause was not traced further.
