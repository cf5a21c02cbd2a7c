# ============================================================================
# pre_global_route.tcl : cluster clock nets: default rule, trunk double spacing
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

# The trunk nets to the tile clock pins run along the south strip beside
# the top's signal wiring. On route 4 the east half of the trunk extracted
# at about twice the capacitance per um of the west half and the tile pins
# arrived 35.5 ps apart at SS. A rule of double spacing on the trunk nets
# alone routed clean and brought them to 21.2 ps apart; double width as well
# left markers on M5 that the router could not clear.
create_ndr -name sdm_trunk -spacing *2 -width *1
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_trunk_* [$net getName]]} {
    assign_ndr -ndr sdm_trunk -net [$net getName]
    incr trunk_nets
  }
}
if {$trunk_nets == 0} {
  error "pre_global_route: no trunk nets (clknet_trunk_*) for the sdm_trunk rule"
}
puts "pre_global_route: sdm_trunk rule on $trunk_nets trunk nets"
