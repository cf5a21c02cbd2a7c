==============================================================================
sdm_cluster repair 7 on route 6: trunk routed again to its rule, hold floor
==============================================================================

1 Run
==============================================================================

The flow of commit d5dbe3b: the trunk's double-spacing rule before global
route (the content of route 6's run, so its global and detailed routes
kept their stamps), and three changes to the repair stage
(``flow/common/eco.tcl``):

* in the full reroute the ``sdm_trunk`` nets are routed again with their
  rule, as in the scratch trial of ``runs/cluster_eco_6.rst``;
* endpoints that the resizer leaves below 8 ps of hold on its estimates get
  a delay buffer at the pin (``SDM_ECO_HOLD_FLOOR``), unless their setup
  slack is under 50 ps;
* a session of its own (``flow/common/eco_offset.tcl``) measures the clock
  offset to the tiles with each cell of the tree step's delay menu in front
  of ``clkbuf_top_root``, and the repair inserts the best cell if it
  betters the tree by 0.5 ps.

``make cluster-eco cluster-final`` ran at eight threads in the build folder
of route 6 (``runs/cluster_route_6.rst``), followed by ``signoff run`` with
eight cores (sign-off 7) and ``make own-checks own-revision-b``. The repair
took 89 minutes, 80 of them in the detailed route.

2 Results
==============================================================================

The offset trial found no cell that betters the tree. The smallest step,
BUFx3 (SLVT), moves the offset from +0.8 to +17.6 ps at SS and from -14.6
to -4.2 ps at FF, and every cell of the menu moves SS past the limit:

==========================  ===========  ===========
Cell before the root        SS (ps)      FF (ps)
==========================  ===========  ===========
none (as built)             +0.8         -14.6
BUFx3_ASAP7_75t_SL          +17.6        -4.2
BUFx2_ASAP7_75t_SL          +20.5        -2.6
BUFx2_ASAP7_75t_L           +25.2        -0.9
BUFx4_ASAP7_75t_R           +37.4        +4.5
==========================  ===========  ===========

The stage's own timing:

==============================  ========  ==========  ==========
Figure (ps)                     Routed    Repaired    Routed
                                          (est.)      again
==============================  ========  ==========  ==========
Setup WNS at SS                 +31.5     +31.5       +29.8
Hold WNS at FF                  -5.7      +11.5       +4.4
==============================  ========  ==========  ==========

The stage added 523 cells (69 repeaters on long low-metal wires, 198 by
slew repair, 17 clock repeaters, one delay buffer at
``g_link[2].u_stage.rsp_data[31]/SI``, 238 by hold repair) and resized 23.
The router left no marker after 10 passes. Tile pins after the repair, on
the stage's extraction: 194.5 to 214.0 ps at SS (19.5 ps apart).

Sign-off 7: SIGNOFF FAIL, 29 checks pass and ``clocks`` fails on one item:

.. code-block:: text

   fail port_skew/func/FF/clk_core: 0.055848 ns (at most 0.05555),
   u_router.beat_addr[27]$_DFFE_PP_/CLK at 0.3804, mean 0.3246;
   1 of 6 port registers over

============================  =========  =========  =========
Figure (ps)                   SS         TT         FF
============================  =========  =========  =========
Setup, func (to registers)    +93.1      +213.4     +275.0
Setup, func (to outputs)      +29.5      +137.3     +196.7
Hold, func and shift          +33.4      +20.2      +5.9
Setup, shift                  +5,459.6   +5,581.3   +5,640.7
Port skew of clk_core         42.1       49.4       55.8 (limit 55.6)
============================  =========  =========  =========

The late port register hangs on ``clkbuf_leaf_22_clk_core_regs``, which
the tree step moved to the tap ``clknet_2_3__leaf_clk_core_regs``: routed,
that net reaches it 133 um from its driver, and sign-off reads 290.4 ps of
slew at its input at TT and 300.9 ps at FF (the worst pin of the design at
both corners). The
wire's delay hardly shrinks at FF, so the register is 42.1 ps after the
mean at SS and 55.8 ps after it at FF (sign-off 6: 24.9 and 39.9 ps). The
repair's clock step looked at register clock pins only
(``runs/cluster_eco_8.rst`` takes buffer inputs too). DRC, LVS, routing,
IR drop (VDD 0.94%, VSS 0.89%) and power (318.6 mW) pass as in sign-off 6.

Own checks on sign-off 7's parasitics with the tile's signed-off ones:

============================  ==============  ==============  ==============
Check                         SS              FF              Sign-off 6
                                                              (SS / FF)
============================  ==============  ==============  ==============
Insertion delay               577.3 ps        407.8 ps        565.6 / 411.0
Skew (limit 100 ps)           147.5 ps        98.6 ps         137.1 / 103.4
Flat setup                    +18.8 ps        +214.3 ps       +18.5 / +232.4
Flat hold                     +25.3 ps        -1.4 ps         +24.8 / +2.1
Clock offset (limit 10 ps)    -0.7 ps         -12.9 ps        -6.9 / -16.9
============================  ==============  ==============  ==============

* The skew at SS runs from ``u_tile5``'s program RAM clock (395.1 ps) to
  ``u_w_fifo.rd_gray[0]/CLK`` (542.6 ps), behind two of the repair's clock
  repeaters.
* The flat hold miss at FF is ``g_link[5].u_stage.rsp_data[29]/D``, a path
  from tile 5's output (-1.4 ps); the stage's own timing with the tile's
  views read hold at +4.4 ps or more.
* Revision B budgets: setup -11.6 ps at SS (TNS -79.6 ps), +168.2 ps at
  FF (sign-off 6: -17.1 and +162.9 ps).

3 What it shows
==============================================================================

The trunk rule holds through the repair in the flow: the offset at FF
improved from -16.9 to -12.9 ps and the FF skew passes. It is still
outside the 10 ps window at FF, and a cell in front of the top's branch
root cannot centre it, because the smallest step adds 17 ps at SS. The
port skew miss is a routed wire inside the top's tree, which repair 8
splits. This result was not kept.
