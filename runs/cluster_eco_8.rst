==============================================================================
sdm_cluster repair 8 on route 6: repeaters at clock buffer inputs
==============================================================================

1 Run
==============================================================================

The flow of commit 34bd2bd, which adds one change to repair 7's
(``runs/cluster_eco_7.rst``): the repair's clock step takes the input pins
of buffers on clock nets as well as the registers' clock pins, the trunk's
nets aside, and a pin over 55 ps of slew at SS that lies more than 30 um
from its driver gets the same chain of BUFx12 repeaters. ``make
cluster-eco cluster-final`` ran at eight threads in a copy of route 6's
build folder (with the tile's route trial and a CI run beside it), then
``signoff run --record`` with eight cores (sign-off 8) and ``make
own-checks own-revision-b``. The repair took 83 minutes, 75 of them in the
detailed route, whose markers stood at 32 from its 6th to its 8th pass and
were cleared in its 9th.

2 Results
==============================================================================

The clock step found 45 pins over 55 ps at SS, 20 of them buffer inputs,
and split 25 wires with 33 repeaters (repair 7: 17 repeaters). The worst
were the leaves on ``clknet_2_3__leaf_clk_core_regs``:

.. code-block:: text

   eco: clock slew 299.6 ps at clkbuf_leaf_22_clk_core_regs/A
   eco: clock slew 298.2 ps at clkbuf_leaf_21_clk_core_regs/A
   eco: clock wire from clkbuf_2_3__f_clk_core_regs to 2 pins
        (clkbuf_leaf_21_clk_core_regs/A), 132.6 um, split by 2 repeaters

The stage's own timing:

==============================  ========  ==========  ==========
Figure (ps)                     Routed    Repaired    Routed
                                          (est.)      again
==============================  ========  ==========  ==========
Setup WNS at SS                 +31.5     +51.4       +38.4
Hold WNS at FF                  -5.7      +6.2        -0.6
==============================  ========  ==========  ==========

The stage added 486 cells (69 on long low-metal wires, 198 by slew repair,
33 clock repeaters, 2 delay buffers, 184 by hold repair) and resized 23.
The hold miss is again ``g_link[2].u_stage.rsp_data[31]/SI``: with the new
clock repeaters the resizer left it below zero, the one delay buffer took
it to +6.2 ps on the estimates, and routing took 6.8 ps of that away.

Sign-off 8: SIGNOFF FAIL, 28 checks pass and ``slack`` fails on one
endpoint in both modes:

.. code-block:: text

   fail hold/func/FF: -0.000522 ns (at least 0),
   g_link[2].u_stage.req_data[23]$_DFF_P_/QN to
   g_link[2].u_stage.rsp_data[31]$_DFF_P_/SI; 1 of 11681 endpoints miss

============================  =========  =========  =========
Figure (ps)                   SS         TT         FF
============================  =========  =========  =========
Setup, func (to registers)    +95.6      +219.3     +279.6
Setup, func (to outputs)      +49.9      +166.4     +235.4
Hold, func and shift          +33.4      +11.2      -0.5
Setup, shift                  +5,454.0   +5,599.6   +5,685.9
Port skew of clk_core         33.2       28.4       27.0 (limit 55.6)
============================  =========  =========  =========

The port skew passes with room, the clock slew is 48.8 ps at TT, the worst
data pin slew 286.9 ps at SS, and DRC, LVS, routing, IR drop (VDD 0.94%,
VSS 0.89%) and power (318.6 mW) pass.

Own checks on sign-off 8's parasitics with the tile's signed-off ones:

============================  ==============  ==============  ==============
Check                         SS              FF              Repair 7
                                                              (SS / FF)
============================  ==============  ==============  ==============
Insertion delay               599.6 ps        418.4 ps        577.3 / 407.8
Skew (limit 100 ps)           169.4 ps        111.8 ps        147.5 / 98.6
Flat setup                    +18.8 ps        +245.2 ps       +18.8 / +214.3
Flat hold                     +25.3 ps        -0.5 ps         +25.3 / -1.4
Clock offset (limit 10 ps)    -2.6 ps         -15.8 ps        -0.7 / -12.9
============================  ==============  ==============  ==============

The latest sink is now ``u_core_reset.sync_stage1/CLK``, with 599.6 ps of
insertion delay at SS against the 590 ps limit. The new rule split the
137 um wire in front of ``clkbuf_leaf_33_clk_core_regs``, which leads to
that flop through ``wire8292`` and repair 7's two repeaters, and its own
two repeaters take 65.8 ps at SS there. Elsewhere the repeaters at buffer
inputs sped up the far leaves, which moved the top's mean 2.9 ps earlier
at SS and 3.9 ps at FF and widened the offset at FF.
Revision B's budgets read -9.5 ps at SS (TNS -23.4 ps) and +170.2 ps at
FF.

3 What it shows
==============================================================================

Repeaters at the inputs of the tree's own buffers cure the port skew at FF,
a wire problem that only sign-off's port skew check saw. The rule is too
broad as it stands: it should split only wires whose delay a repeater
shortens, and leave the chains that already carry repeaters. One delay
buffer at a pin is not enough where the resizer gives up, because a
single BUFx2 adds about 10 ps at FF and routing has read hold up to 7 ps
worse than the estimates. The delay buffers are to be repeated, with the
estimates read again between passes, until every such endpoint is above
the floor. This result was not kept, and the flow went back to route 4's.
