# ============================================================================
# post_cts.tcl : clk_core trunk, top branch delay, then repair
# ============================================================================
# ORFS has unset SDC_FILE by now, so the SDC comes from CLUSTER_SDC.

source [file join [file dirname [info script]] .. common clock_report.tcl]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk to the tiles
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_trunk.tcl]
detailed_placement

# ----------------------------------------------------------------------------
# Top branch delay
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
estimate_parasitics -placement

# Tile pins on the trunk's wires, the top's registers on M5 wires below the
# branch root
proc ::report_clock_balance {} {
  lassign [with_trunk_rc { list [tile_pin_arrivals] [tile_port_means] }] pins tiles
  dict for {tile corners} $pins {
    puts [format "clock pin %-8s slow %6.1f ps  fast %6.1f ps" $tile \
      [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
  puts [format "tile port registers, mean  slow %6.1f ps  fast %6.1f ps" \
    [expr {[dict get $tiles slow] * 1e12}] [expr {[dict get $tiles fast] * 1e12}]]
  report_clock_latency clk_core
  set offsets [branch_offsets clk_core]
  puts [format "top registers less tile port registers  slow %+.1f ps  fast %+.1f ps" \
    [expr {[dict get $offsets slow] + $::env(CLOCK_BALANCE_TARGET)}] \
    [expr {[dict get $offsets fast] + $::env(CLOCK_BALANCE_TARGET)}]]
  report_clock_latency clk_fab
}
report_clock_balance

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The port delays count from the mean arrival at the cluster's registers,
# which exists only now, so the SDC is read again.
log_cmd read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] .. common flow_constraints.tcl]
estimate_parasitics -placement
repair_timing_helper -setup

source [file join [file dirname [info script]] .. common hold_repair.tcl]
bounded_hold_repair repair_timing_helper -max_passes 20
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_balance
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "post_cts: %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
