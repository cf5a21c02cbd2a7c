# ============================================================================
# pre_global_route.tcl : cluster clock nets without double spacing
# ============================================================================

source [file join [file dirname [info script]] .. common pre_global_route.tcl]

# The tree builder gives the root net of each subtree double spacing. Under
# the fabric logic global routing then spent its rip-up rounds taking the
# rule off one clock-gate net after another (GRT-0273) and did not finish,
# so every clock net is routed at the default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: non-default rule taken off $cleared clock nets"

# Clock nets from M4 to M5
# On route 4 the trunk reached the tiles' clock pins between 194.6 ps
# (u_tile5) and 230.1 ps (u_tile0) at SS, where the tree step had estimated
# 196 to 201 ps. The east half of the trunk took M6, which runs under the
# dense M7 supply straps and extracted at 0.18 to 0.22 fF/um, against 0.09
# to 0.10 fF/um for the same lengths on M4 in the west half; its buffers
# and wires were 35 ps slower, which put 35 ps into the flat skew and moved
# the tiles' mean arrival 13 ps later than the tree step's estimate. The
# platform lets clock nets use M4 to M7. Held to M4 and M5, which the
# clock estimate assumes, the trunk is routed on M4 at both halves, and the
# global route had no overflow in a trial on tree 7. The range is kept in
# the database for the later stages.
set_routing_layers -clock M4-M5
puts "pre_global_route: clock nets routed on M4 to M5"
