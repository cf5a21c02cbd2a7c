# ============================================================================
# fast_hold_check.tcl : hold at the fast corner, in a session of that corner
# ============================================================================
# Run by fast_hold.tcl from a repair stage, in the flow's environment with
# CORNERS set to the fast corner alone. With the slow and the fast corner
# loaded in one session, the timer read some resistive clock nets of the
# tile at the fast corner far too fast: the branch of u_cfg.u_second's gate
# took 17.7 ps there and 43.0 ps in a session of the fast corner alone,
# which is how sign-off times it, and an input path that the repair read at
# +17.8 ps missed hold at sign-off by 1.0 ps. The port budgets' reference
# register (at_mean_arrival) is also chosen for this corner alone here, as
# sign-off chooses it.
#
# Settings:
#   FAST_HOLD_ODB    database of the repair so far
#   FAST_HOLD_SPEF   extraction of the routed nets (new nets are estimated)
#   FAST_HOLD_SDC    the level's own SDC
#   FAST_HOLD_FLOOR  endpoints below this hold slack (ps) are listed
#   FAST_HOLD_OUT    Tcl file written with the list

if {$::env(CORNERS) ne "fast"} {
  error "fast_hold_check: corners '$::env(CORNERS)', where only the fast one belongs"
}
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design [file tail $::env(FAST_HOLD_ODB)] 4_cts.sdc
# The port budgets' reference register is chosen when the SDC is read, on
# the parasitics present then, so they are read first; and read again after
# the SDC, since the timer keeps the reduced net models of the first reading.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(FAST_HOLD_SPEF)
read_sdc $::env(FAST_HOLD_SDC)
source [file join [file dirname [info script]] flow_constraints.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(FAST_HOLD_SPEF)

set handle [open $::env(FAST_HOLD_OUT) w]
puts $handle "# Written by fast_hold_check.tcl: endpoints under $::env(FAST_HOLD_FLOOR) ps of hold at the fast corner"
puts $handle "set fast_hold_endpoints {}"
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::env(FAST_HOLD_FLOOR)] {
  set pin [get_property $path endpoint]
  puts $handle [format "lappend fast_hold_endpoints {%s %.2f}" [get_full_name $pin] [get_property $path slack]]
  incr count
}
puts $handle [format "set fast_hold_worst %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [format "fast_hold_check: %d endpoints under %s ps, worst hold %.2f ps" $count $::env(FAST_HOLD_FLOOR) \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
