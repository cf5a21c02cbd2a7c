# ============================================================================
# pre_global_route.tcl : bounded timing repair for the global-route step
# ============================================================================

# The margins of this step can differ from the tree's: SDM_GRT_HOLD_MARGIN
# and SDM_GRT_SETUP_MARGIN, in ps, replace HOLD_SLACK_MARGIN and
# SETUP_SLACK_MARGIN here when set.
foreach {own stock} {SDM_GRT_HOLD_MARGIN HOLD_SLACK_MARGIN SDM_GRT_SETUP_MARGIN SETUP_SLACK_MARGIN} {
  if {[info exists ::env($own)] && $::env($own) ne ""} {
    set ::env($stock) $::env($own)
    puts "pre_global_route: $stock $::env($own)"
  }
}

source [file join [file dirname [info script]] flow_constraints.tcl]

# The stock step calls repair_timing_helper once for setup and hold, with no
# catch. The helper is wrapped here as after the tree: setup first, then hold
# in bounded rounds. A buffer-limit error (RSZ-0060) is reported instead of
# stopping the step.
source [file join [file dirname [info script]] hold_repair.tcl]
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {[catch {::orfs_repair_timing_helper -setup -max_buffer_percent 30 {*}$args} message]} {
      puts "pre_global_route: repair_timing -setup stopped: $message"
    }
    bounded_hold_repair ::orfs_repair_timing_helper -max_passes 20 {*}$args
  }
}

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------
# The platform reserves 25% on every layer. The tile's first detailed route
# (runs/tile_route_1.rst) left 10,191 violations after its first pass, two
# thirds of them on M2, which global routing had filled with 162 mm of wire
# beside the M1 pins. Reserving more of M2 and M3 moves wires up to M4 and
# above, where usage was low. The placer has already run, so only routing
# reads these.
if {[info exists ::env(SDM_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(SDM_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  puts "pre_global_route: layer adjustments $::env(SDM_LAYER_ADJUSTMENTS)"
}
