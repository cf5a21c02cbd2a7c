==============================================================================
sdm_cluster route 7: the cluster on the tile of ECO 4, repair 9, sign-off 9
==============================================================================

1 Run
==============================================================================

The cluster was built again from its clock tree on the views of the tile
signed off in ``runs/tile_eco_4.rst`` (``make tile-views``: port registers'
mean 271.3 ps at SS and 193.7 ps at FF, 6.9 and 7.4 ps later than route 6's
tile). Synthesis, floorplan and placement kept their content (the tile's
LEF is the same as the one they were made with). The flow is that of
commit ab95a82:

* the trunk's double-spacing rule before global route, and the trunk nets
  routed again with it in the repair's full reroute (from repair 7,
  ``runs/cluster_eco_7.rst``);
* in the repair stage (``flow/common/eco.tcl``), clock buffer inputs over
  150 ps of slew get repeater chains (repair 8 took every input over 55 ps
  and put u_core_reset.sync_stage1 over the insertion limit);
* hold at FF judged in a session of the fast corner alone
  (``flow/common/fast_hold.tcl``), floor 10 ps, two passes of delay buffers;
* the clock offset trial in one session for each corner, with SLVT and LVT
  buffers from x2 to x24 in front of the top's branch root.

``make cluster-route cluster-final`` ran at eight threads (tree 5 minutes,
global route 12, detailed route 34, repair 117, final stages 6), then
``signoff run signoff/sdm_cluster.toml --record`` (sign-off 9) and ``make
own-checks own-revision-b`` side by side.

2 Tree and routes
==============================================================================

The tree step read the top's registers 9.4 ps (SS) and 19.1 ps (FF) before
its balance target of -4 ps, and neither the delay leg (+79 ps at its first
20 um step) nor trunk stages helped, so none was built. Global routing
ended with no overflow (10.6% of the resources used); the detailed router
left no marker after its last pass. Before repair, on the repair stage's
extraction: setup +38.1 ps at SS (``u_tile4/ex_st0_data[3]``), hold -10.9 ps
at FF (``g_link[2].u_stage.rsp_data[12]/SI``).

3 Repair 9
==============================================================================

Offset trial, one session for each corner, tree as built and the cells that
bracket the choice:

==========================  ===========  ===========
Cell before the root        SS (ps)      FF (ps)
==========================  ===========  ===========
none (as built)             -17.1        -26.7
BUFx2_ASAP7_75t_SL          +2.6         -14.8
BUFx24_ASAP7_75t_SL         +3.2         -13.1
BUFx8_ASAP7_75t_L           +7.5         -12.3
BUFx4_ASAP7_75t_L (chosen)  +10.8        -10.5
==========================  ===========  ===========

With the cell, the stage read +11.2 ps at SS and -10.6 ps at FF with both
corners loaded. Each cell moves SS by about twice as much as FF, so the 9.6
ps between the corners as built grew to 21.3 ps at the chosen cell.

Fast-corner hold. The check read -51.7 ps on 442 endpoints under the floor,
then -43.9 ps on 457 after the first pass, and left 228 under it at up to
-34.6 ps; 899 delay buffers went in. The same check on the routed database
before any change read -12.2 ps where the both-corner session read
-10.9 ps, so on unchanged nets the two agree; the large figures come from
the changed nets, which the check estimates from placement with the
platform's clock wire resistance (51 ohm/um, against 19 on M5), most likely
on the new clock repeaters and the offset cell's nets. The buffers were
kept only where the endpoint had 50 ps of setup slack.

The stage added 1,381 cells (34 repeaters on long low-metal wires, 186 by
slew repair, 13 clock repeaters, one offset cell, 899 delay buffers, 248 by
timing repair) and resized 57. It routed all 36,483 nets again; the
router's markers fell to 2 by its 20th pass (M3 spacing to supply via pads
at x = 686.8 um, y = 11 to 12.4 um, in a corner of the south strip that
held 1,075 BUFx2 and 554 flops in 30 x 25 um before the repair) and cleared
at the 43rd, after 105 minutes. On its own extraction: setup +13.9 ps at
SS (``u_tile4/ex_st0_data[3]``), hold +3.8 ps at FF
(``u_router.beat_word[8]/D``), no slew or capacitance violator.

4 Sign-off 9
==============================================================================

``signoff run signoff/sdm_cluster.toml --record`` (18 minutes;
figures in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS sdm_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===================================  ====================  ====================
Figure                               Sign-off 6            Sign-off 9
                                     (route 4, repair 4)   (route 7, repair 9)
===================================  ====================  ====================
Setup WNS, func, SS                  +45.2 ps              +13.3 ps
Setup WNS, func, TT / FF             +148.2 / +211.0 ps    +161.6 / +239.3 ps
Hold WNS, func, SS / TT / FF         +24.8 / +16.3 / +2.1  +41.4 / +24.5 / +1.3
Setup WNS, shift, SS / FF            +5,453.5 / +5,655.0   +5,493.0 / +5,717.2
TNS, every mode and corner           0                     0
Port skew clk_core, SS / FF          n/a                   10.1 / 11.2 ps
Clock slew, worst at TT              n/a                   50.1 ps
IR drop, VDD / VSS                   0.94% / 0.89%         0.94% / 0.89%
Power, TT, workload                  318.6 mW              319.3 mW
Cell area                            n/a                   4,450.5 um2
DRC (258 rules, 357 of 1,782         clean                 clean
windows), LVS, router markers
===================================  ====================  ====================

Setup at SS is now set by the path from the input port ``ex4_st0_data[3]``
to tile 4's pin, whose requirement comes from the tile's timing view; hold
at FF by ``u_router.outstanding[1]/SI`` from
``u_r_fifo.g_entry[7].entry_data[120]``.

5 Own checks
==============================================================================

``make own-checks own-revision-b`` on both routed levels (flat, every copy of
the tile), against repair 4 (sign-off 6, the cluster signed off before):

===================================  ====================  ====================
Figure                               Route 4, repair 4     Route 7, repair 9
===================================  ====================  ====================
Insertion, SS / FF                   565.6 / 411.0 ps      567.7 / 398.2 ps
Skew, SS / FF (limit 100)            137.1 / 103.4 ps      141.7 / 91.1 ps
Flat setup, SS / FF                  +18.5 / +232.4 ps     +0.9 / +213.5 ps
Flat hold, SS / FF                   +24.8 / +2.1 ps       +27.7 / -3.3 ps
Clock offset, SS / FF (limit 10)     -6.9 / -16.9 ps       +9.1 / -13.2 ps
Revision B setup, SS / FF            -17.1 / +162.9 ps     -74.1 / +138.5 ps
SLVT share, tile / cluster           7.5% / 4.6%           7.6% / 4.2%
===================================  ====================  ====================

* Skew at SS runs from ``u_tile5/g_bank[5].u_bank.u_sram.u_ram/clk``
  (392.0 ps, an SRAM clock that leads by design) to
  ``u_router.beat_data[75]/CLK`` (533.7 ps), behind the repair's clock
  repeaters; at FF it passes for the first time.
* Flat hold at FF misses at ``g_link[5].u_stage.rsp_data[29]/D`` (-3.3 ps),
  a top register fed by tile 5's response output, which sign-off (the tile
  as its Liberty view) passes; repair 7 missed on the same endpoint by
  1.4 ps.
* The offset cell delays every top register by about 28 ps at SS, so paths
  from the top into the tiles lost as much: flat setup at SS fell to
  +0.9 ps, and revision B's setup at SS to -74.1 ps (TNS -29,496.7 ps) on
  the tiles' store-data inputs (``u_tile4/u_xbar.g_store[0].u_data.q[3]/D``).

6 Open
==============================================================================

* Skew at SS (141.7 ps) and the offset at FF (-13.2 ps): the offset cell
  can centre the corners only at a spread of about 21 ps between them,
  and costs the top-to-tile paths its delay.
* Flat hold at FF on g_link[5].u_stage.rsp_data[29]/D.
* Revision B setup at SS on the store-data inputs.
* The fast-corner check over-reads changed clock nets and inserted 899
  delay buffers; their routed hold margin was not measured apart.

7 Rows for the run table
==============================================================================

.. code-block:: text

   stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
   sdm_cluster cts 8 (tile of ECO 4 views),114.6,0.0,6.2,,,
   sdm_cluster route 7 (before repair; repair stage extraction),38.1,0.0,-10.9,0,0,
   sdm_cluster eco 9 repair 9 (route 7: offset cell BUFx4_ASAP7_75t_L; 899 fast-corner delay buffers),13.9,0.0,3.8,,0,
   sdm_cluster signoff 9 (route 7 with repair 9),13.3,0.0,1.3,,0,4450.5
