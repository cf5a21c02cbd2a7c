==============================================================================
sdm_cluster clock tree 7: trunk wires as routed, balance at both corners
==============================================================================

1 Run
==============================================================================

The tree was built twice on placement 11 (``runs/cluster_place_11.rst``)
with ``make cluster-cts`` (eight threads): tree 6 with the balance of route
2, and tree 7 with the changes below. The figures come from the balance
report of ``flow/cluster/post_cts.tcl`` in ``4_1_cts.log``, on estimated
parasitics.

2 Cause
==============================================================================

The top's registers must arrive within 10 ps of the mean arrival at the
tiles' port registers (specification, section 6.1). On route 2 the tree
step read +4.5 ps at SS and -26.9 ps at FF, while flat timing on the
routed, extracted netlists read +38.9 ps and +5.0 ps. Scratch sessions on
route 2's tree and routed databases split the shift as follows.

===============================================================  ======  ======
Part of the shift (tiles' port registers, routed less estimate)  SS      FF
===============================================================  ======  ======
Trunk wires from the pin to the tile taps                        -31.8   -24.3
Tile's clock net as a distributed wire, not a lumped pin          -2.1    -1.4
Registers of the execution ports only, against all ports         -1.0    -2.8
Clock pin slew (18.5 and 12.2 ps flat, none in the latency run)  +2.8    +1.2
Rest                                                             +0.1    +0.2
Total                                                            -32.0   -27.1
===============================================================  ======  ======

The trunk runs 90% on M4 in the sparse south strip. Extracted, its 11 nets
have a median of 20.0 ohm/um and 0.102 fF/um, while the tree step estimated
every clock net with the M5 figures of 19.3 ohm/um and 0.172 fF/um. The
extra capacitance also slowed the trunk buffers (input slew 84 ps against
58 ps). The top's own tree, on short nets from M2 to M4, read 5.9 ps (SS)
and 6.5 ps (FF) later routed than estimated.

The corners differ by 31 to 34 ps because the top's path then held 70 ps
more cell delay and 34 ps less wire delay than the tile path, and only cell
delay shrinks from SS to FF (by 36 to 37%). The chain of nine ``BUFx2``
stages at the pin was pure cell delay, so no chain length met both corners.

3 Fix
==============================================================================

* The tile pins and the top's branch root are measured with the trunk's
  extracted figures (``CLOCK_TRUNK_RC``), the top's own tree with M5.
* The tile latency is taken at the execution ports' registers only, which
  the port budgets and the flat check use, with the clock pin slew that the
  tap buffer gives.
* A delay leg built like the trunk (a trunk buffer on the trunk root's net,
  whose wire returns to a trim stage at the pin) replaces the chain, and
  both the leg and any trunk delay stage are kept only where they bring the
  worse corner nearer the target. The target is 4 ps below the tiles'
  port registers, since the estimate reads the top's tree 2 to 5 ps early.

4 Result
==============================================================================

The tree step's figures are compared in the following table.

==========================================  =======  =======  =======
Figure (SS / FF, ps)                        Route 2  Tree 6   Tree 7
==========================================  =======  =======  =======
Tile clock pins, estimated                  224-229  224-229  196-201
Tiles' port registers, mean (SS)            489.6    489.9    464.0
Tiles' port registers, mean (FF)            356.9    357.6    333.4
Top registers, mean (SS)                    494.1    492.0    467.9
Top registers, mean (FF)                    330.0    339.2    325.0
Offset at SS                                +4.5     +2.0     +1.9
Offset at FF                                -26.9    -18.4    -9.4
Delay at the pin                            9 stages 1 stage  none
==========================================  =======  =======  =======

With the link stages under their tiles (placement 11), the top's tree
itself is later, and tree 7 needs neither a leg nor a trunk delay. The
routed figures are in the record of the route built on tree 7.
