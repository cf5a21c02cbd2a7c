==============================================================================
sdm_tile ECO 4: the leaf-balanced tree repaired and signed off
==============================================================================

1 Run
==============================================================================

The tile of clock tree 3 (``runs/tile_cts_3.rst``: leaf balance, SRAM
clocks on two buffers trimmed to 50 ps ahead) is now the flow's tile. Its
route, from the tree through detailed routing, is the one recorded there
(no global-route overflow, no router marker after 7 passes); the stamps of
that build equal the flow of commit 93d0734. The repair stage
(``flow/tile/eco.tcl``, ``make tile-final``, eight threads) then ran three
times on it, each followed by ``make tile-views`` and ``signoff run
signoff/sdm_tile.toml`` (about five minutes each). The last run is the
flow's, at commit ab95a82, and its sign-off was recorded (``--record``).

2 Sign-off of each repair
==============================================================================

==========  ==================================================  ==================================
Repair      Stage                                               Sign-off
==========  ==================================================  ==================================
1           stage of ``runs/tile_eco_3.rst`` (both corners      FAIL: slew 342.8 ps at SS on 3
            in one session)                                     pins (limit 320); hold FF -1.0 ps
2           slew repair (25% margin); hold at FF judged in a    FAIL: hold FF -9.9 ps on
            session of the fast corner alone                    u_cfg.u_second.q[14]/SI
3           that session without the extraction of the nets    PASS, 27 checks
            the repair changed
==========  ==================================================  ==================================

.. code-block:: text

   repair 1: fail slew/func/SS: 3 pins over; worst u_cfg.dma_count[11]$_SDFFE_PN0P_/SI 0.3428 ns (at most 0.32)
   repair 1: fail hold/func/FF: -0.000967 ns (at least 0), cfg_req_addr[0] to u_cfg.u_second.q[128]$_DFF_P_/D
   repair 2: fail hold/func/FF: -0.009859 ns (at least 0), u_cfg.u_head.q[21]$_DFF_P_/QN to u_cfg.u_second.q[14]$_DFF_P_/SI
   repair 3: SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3 Causes
==============================================================================

Both corners in one session. The repair stage times both corners in one
OpenROAD session. There, the branch from ``clkbuf_0_u_cfg.u_second.gated_clk``
to ``clkbuf_4_4_0_u_cfg.u_second.gated_clk`` (a 16-load net with about
2.5 kohm of wire) took 17.7 ps at FF; in a session of the fast corner alone,
on the same database and SPEF, it took 43.0 ps, as in sign-off. The
capturing registers of u_cfg.u_second were therefore read about 25 ps early,
and hold on paths into them about 25 ps too good.

Reference register. The port budgets count from a register at the mean
arrival (``at_mean_arrival``), chosen when the SDC is read. A session that
reads the SDC before the parasitics chooses it on wireless arrivals: the
fast-corner session read the input path to u_cfg.u_second.q[128] at
+7.9 ps that way and at -0.97 ps, the sign-off figure, with the SPEF read
first (and again after the SDC).

Stale extraction. The check's first version read the repair's database with
the extraction made before the repair. The slew repair had put a buffer on
the output net of u_cfg.u_head.q[21] and left u_cfg.u_second.q[14]/SI alone
on it; with the net's old load the check passed the scan path, and routed
it missed by 9.9 ps.

Slew. The first repair stage repaired no slew; three scan and logic pins
were over 320 ps at SS after routing.

4 Fixes (flow)
==============================================================================

* ``flow/common/fast_hold_check.tcl``: a session with ``CORNERS=fast``
  that reads the parasitics, the SDC, then the parasitics again, and lists
  the endpoints under a hold floor.
* ``flow/common/fast_hold.tcl``: from the repair stage, writes the
  database and the extraction without the changed nets (estimated from
  placement in the check), runs the check and puts a delay buffer in front
  of each listed endpoint whose setup slack is at least 50 ps; tile floor
  6 ps, two passes and a last check.
* ``flow/tile/eco.tcl``: ``repair_design`` with 25% slew and 10%
  capacitance margin before the timing repair, and the fast-corner check in
  place of the delay buffers at negative slack.

The third repair added 100 cells (32 by the slew repair, 55 delay buffers,
the rest by the timing repair) and resized 2; it routed 605 nets again (184
changed, 421 beside the changed cells) in 512 s with no router marker. Its
fast-corner check read -13.9 ps, then -2.4 ps, then +3.4 ps on the nine
endpoints it left (u_xbar store data of slot 1, setup slack 38 to 42 ps).

5 Result
==============================================================================

Sign-off of repair 3 (``build/signoff/sdm_tile``; figures in
``runs/signoff.csv``) against the tile signed off before (route 6 with
ECO 3, ``runs/tile_eco_3.rst``):

=====================================  ==================  ==================
Figure                                 Route 6, ECO 3      Tree 3, ECO 4
=====================================  ==================  ==================
Setup WNS, func, SS (registers)        +5.3 ps             +11.2 ps
Setup WNS, func, SS (outputs)          +6.8 ps             +15.3 ps
Setup WNS, func, TT / FF               n/a / +114.0 ps     +57.5 / +117.7 ps
Hold WNS, func, SS / TT / FF           +25.2 / n/a / +6.2  +33.9 / +18.7 / +3.3
Setup WNS, shift, SS / FF              +5,569.7 / +5,740.0 +5,550.5 / +5,722.8
TNS, every mode and corner             0                   0
Port skew, SS / FF                     n/a                 17.3 / 13.7 ps
Clock slew, worst at TT                n/a                 31.6 ps
IR drop, VDD / VSS                     0.50% / 0.58%       0.51% / 0.59%
Power, TT, workload                    51.9 mW             52.0 mW
Cell area                              3,954.5 um2         3,958.0 um2
DRC (258 rules, 50 of 247 windows)     clean               clean
LVS, router markers                    clean, 0            clean, 0
=====================================  ==================  ==================

The tile's latencies, written by ``make tile-views`` from the routed
database: port registers' mean 271.3 ps at SS and 193.7 ps at FF (route 6:
264.4 and 186.3 ps).

6 Not checked
==============================================================================

* The nine endpoints left at +3.4 to +5.9 ps by the check were not
  buffered because their setup slack is under 50 ps; they pass sign-off.
* The fast-corner check uses placement estimates for the nets that the
  repair changed, not their routed wires.
* The cluster is rebuilt on these views in a run of its own
  (``runs/cluster_route_7.rst``).

7 Rows for the run table
==============================================================================

.. code-block:: text

   stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
   sdm_tile signoff 3a (tree 3 route, first repair stage: slew 3 pins at SS; hold -1.0 ps at FF; not kept),,,-1.0,,0,
   sdm_tile signoff 3b (tree 3 route, fast-corner hold check on stale extraction: hold -9.9 ps at FF; not kept),,,-9.9,,0,
   sdm_tile eco 4 (tree 3 route; slew repair, fast-corner hold check),11.2,0.0,7.8,,0,
   sdm_tile signoff 3 (tree 3 route with ECO 4),11.2,0.0,3.3,,0,3958.0
