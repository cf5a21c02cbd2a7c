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
