==============================================================================
sdm_cluster repair 2 on route 4: estimates on changed nets, clock repeaters
==============================================================================

1 Run
==============================================================================

The repair stage (``flow/common/eco.tcl`` with ``flow/cluster/eco.mk``)
ran again on route 4's routed database (``runs/cluster_route_4.rst``) with
``make cluster-final`` at eight threads, followed by ``signoff run
signoff/sdm_cluster.toml --record`` at eight cores (sign-off 4). The stage
took 84 minutes, 70 of them in the detailed route, with another route and
a sign-off beside it; the GDS 6 minutes and the sign-off 48 minutes. The
script that ran differs from the one of commit c543115 only in the text of
one log line.

2 Causes
==============================================================================

Sign-off 3 failed hold at FF on two paths and the clock slew limit on five
pins (``runs/cluster_signoff_3.rst``). Scratch sessions on route 4's
databases before and after the first repair gave the causes.

* Each ``read_spef`` replaces every parasitic in the session, estimates
  too. The first repair read the extracted file again after each of its
  edits, so each net that it added or reconnected was timed with no wire.
  Moved behind a repeater of its own, the clock pin of
  ``u_core_reset.sync_stage1`` read 32 ps early at FF and its hold +57.7 ps,
  where the routed result was -12.7 ps.
* A larger driver does not shorten a long wire. ``wire8292`` reached
  ``u_core_reset.sync_stage1`` 149 um away and read 141.6 ps at SS; made a
  BUFx24, the routed pin read 170.9 ps at TT.
* The full reroute also routed clock nets that the repair had not touched,
  so clock arrivals moved after hold was repaired on them.

3 Fix
==============================================================================

* Parasitics: after each edit the stage writes the estimates
  (``estimate_parasitics -spef_file``) and reads, per corner, one file made
  of the extracted nets whose pins are unchanged and the estimates of the
  others, converted from fF, kohm and ps to pF, ohm and ns.
* Clock pins over 55 ps at SS farther than half of ``SDM_ECO_CLOCK_SEGMENT``
  (60 um) from their driver get repeaters evenly spaced along the wire, so
  that no wire between them exceeds 60 um; pins near their driver still get
  a larger driver.
* Clock nets that the repair did not change keep their wires in the full
  reroute.

4 Results
==============================================================================

The stage's own reports on OpenROAD's extraction are compared in the
following table.

==============================  ========  ========  ==========
Figure (ps)                     Routed    Repaired  Routed
                                          (est.)    again
==============================  ========  ========  ==========
Setup WNS at SS                 +50.2     +50.2     +47.2
Hold WNS at FF                  -8.7      +10.6     +3.9
Hold TNS at FF                  -125.9    0         0
==============================  ========  ========  ==========

The stage added 414 cells: 117 by slew repair, 18 clock repeaters on 15
wires (the wire to ``u_core_reset.sync_stage1`` now in three segments),
and 279 hold buffers (225 endpoints under the 15 ps margin, against 32 in
the first repair, which did not see the new clock wires). It routed 33,403
nets again, kept the clock nets that it had not changed, and left no
router marker after 12 passes (13,623 after the first).

5 Sign-off 4
==============================================================================

``signoff run --record`` on this database: SIGNOFF FAIL, 26 checks pass.
Slack and clocks fail only because nothing fails under their pending rows
any more; electrical fails on one pin.

============================  =========  =========  =========
Figure (ps)                   SS         TT         FF
============================  =========  =========  =========
Setup, func (to registers)    +90.6      +213.9     +272.6
Setup, func (to outputs)      +45.8      +149.5     +210.8
Hold, func and shift          +23.7      +19.5      +8.5
Setup, shift                  +5,456.5   +5,593.5   +5,654.8
Worst clock pin slew          -          51.9       -
============================  =========  =========  =========

* Clock slew: 0 of 4,979 clock pins over 60 ps at TT (was 5).
* Hold at FF: worst ``scan_in[1]`` to ``u_tile0/scan_in[1]``, +8.5 ps; the
  two misses of sign-off 3 are gone.
* Slew: ``_15745_/A`` reads 331.6 ps at SS against 320 ps. It is the far
  end of a 128 um net from a BUFx3 that the repair did not touch and the
  full reroute routed again.
* DRC pass on the 357 of 1,782 windows that the command sampled, LVS pass,
  0 router markers, IR drop VDD 0.94%, VSS 0.89%, power 318.5 mW at TT.

Flat across both levels (``make own-checks``, ``make own-revision-b`` on
the sign-off's parasitics): setup +18.5 ps at SS and +229.2 ps at FF, hold
+23.7 ps at SS and +7.9 ps at FF in both modes, clock offset -5.7 ps at SS
(pass) and -16.0 ps at FF (fail). The clock repeaters made the registers of
``u_w_fifo``'s read side the latest sinks: insertion delay 589.9 ps at SS
at ``u_w_fifo.rd_gray[0]/CLK`` (limit 590 ps, was 562.7 ps) and skew
159.5 ps at SS (was 132.5 ps), 103.2 ps at FF. Revision B: setup -15.4 ps
at SS (TNS -285.5 ps), +165.0 ps at FF.

A second run of the repair on its own result, routing only the changed nets
and those beside them, was tried in a scratch session to remove the slew
miss. It needed fresh guides and placement estimates (the kept guides miss
the first run's new pins, EST-0026 and EST-0104), found the pin and added 4
cells, but its router stopped twice on scan enable pins without access
(DRT-1231) and, once their nets were freed, left 1,202 markers after its
first pass. It was stopped and is not part of the flow. The trunk's
arrivals in the flat view led to the clock layers of route 5.
