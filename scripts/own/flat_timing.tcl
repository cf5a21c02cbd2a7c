# ============================================================================
# flat_timing.tcl : cluster and six tiles timed flat in sta
# ============================================================================
# sta -no_init -exit scripts/own/flat_timing.tcl, from the project root, one
# corner (CORNER = slow or fast) and one mode (SIGNOFF_MODE = func or shift)
# a session. Exit 0: timing met on extracted parasitics with clock trees.
# Exit 1: a miss. Exit 2: the check could not run. Exit 3: met, but on ideal
# clocks or estimated parasitics, so the figures are estimates only.

set script_dir [file dirname [file normalize [info script]]]
set status [catch {
  source $script_dir/corner_libs.tcl
  source $script_dir/level_sources.tcl

  set corner [own_env CORNER slow]
  set mode [own_env SIGNOFF_MODE func]
  set sdc [own_env CLUSTER_SDC flow/cluster/sdm_cluster.sdc]
  set offset_limit_ps 10
  if {$corner ni {slow fast}} {
    error "CORNER is $corner, not slow or fast"
  }
  puts "FLAT TIMING corner $corner, mode $mode"

  set flat [own_read_flat $corner]
  set trees [dict get $flat trees]
  set extracted [dict get $flat extracted]

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  set ::SIGNOFF_MODE $mode
  if {$trees} {
    set ::clock_tree_built 1
  }
  source $sdc

  # In shift mode the SDC leaves scan_en free with the tester's timing, so
  # its tree to every scan flop's SE pin and every clock gate is timed here.
  if {$mode eq "shift"} {
    set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    set enable_pins [get_pins -of_objects $scan_cells -filter "lib_pin_name == SE"]
    if {[llength $enable_pins] == 0} {
      error "no scan flop SE pin found for shift mode"
    }
    puts "NOTE shift mode: scan_en free, timed to [llength $enable_pins] scan flop SE pins and the clock gates"
  }
  if {!$trees} {
    puts "NOTE clocks are ideal: a level has no clock tree yet, so every figure below is an estimate"
  }
  if {!$extracted} {
    puts "NOTE parasitics are estimated from placement for a level, so every figure below is an estimate"
  }

  # Parasitic coverage, reported only
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || \
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  # Unused inputs and the tree's dummy loads drive nothing.
  puts "NOTE parasitics: $unannotated drivers unannotated, $partial partially annotated"

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------
  set failed 0
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
    if {![string is double -strict $wns] || ![string is double -strict $tns] || abs($wns) > 1e6} {
      error "no $check slack was found (is any path constrained?)"
    }
    set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
    if {$wns < 0} {
      set failed 1
    }
    puts [format "%s flat:%s/%s/%s: WNS %.1f ps, TNS %.1f ps" $verdict $check $mode $corner $wns $tns]
  }
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -digits 1

  # --------------------------------------------------------------------------
  # Clock offset between the levels
  # --------------------------------------------------------------------------
  # The tiles' port registers are those on paths to and from the execution
  # ports. The cluster side is every clk_core register of the top itself.
  set ex_inputs [get_ports -quiet {ex*_st0_data* ex*_st1_data*}]
  set ex_outputs [get_ports -quiet {ex*_bundle* ex*_stall ex*_ld*}]
  if {$ex_inputs eq "" || $ex_outputs eq ""} {
    error "the cluster has no execution ports"
  }
  set tile_port_cells [concat \
    [get_fanout -flat -from $ex_inputs -endpoints_only -only_cells] \
    [get_fanin -flat -to $ex_outputs -startpoints_only -only_cells]]
  set clock_pin_of {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} {
      dict set clock_pin_of [get_full_name $cell] $pin
    }
  }
  set tile_pins {}
  foreach object $tile_port_cells {
    set cell [get_full_name $object]
    if {[string match u_tile* $cell] && [dict exists $clock_pin_of $cell]} {
      lappend tile_pins [dict get $clock_pin_of $cell]
    }
  }
  set tile_pins [lsort -unique $tile_pins]
  set top_pins {}
  dict for {cell pin} $clock_pin_of {
    if {![string match u_tile* $cell]} {
      lappend top_pins $pin
    }
  }
  if {[llength $tile_pins] == 0 || [llength $top_pins] == 0} {
    error "no port registers found ([llength $tile_pins] in the tiles, [llength $top_pins] at the top)"
  }
  if {$trees} {
    set tile_mean [own_mean_arrival $tile_pins clk_core]
    set top_mean [own_mean_arrival $top_pins clk_core]
    set offset [expr {$top_mean - $tile_mean}]
    set verdict [expr {abs($offset) <= $offset_limit_ps ? "PASS" : "FAIL"}]
    if {abs($offset) > $offset_limit_ps} {
      set failed 1
    }
    puts [format "%s flat:clock_offset/%s/%s: clk_core mean arrival %.1f ps at %d top registers, %.1f ps at %d tile port registers, offset %.1f ps (limit %s)" \
      $verdict $mode $corner $top_mean [llength $top_pins] $tile_mean [llength $tile_pins] $offset $offset_limit_ps]
  } else {
    puts [format "UNMEASURED flat:clock_offset/%s/%s: clocks are ideal, so the offset between %d top registers and %d tile port registers is not measured" \
      $mode $corner [llength $top_pins] [llength $tile_pins]]
  }

  if {$failed} {
    set result 1
  } elseif {!$trees || !$extracted} {
    set result 3
  } else {
    set result 0
  }
} message]

if {$status} {
  puts "FLAT TIMING FAIL: the check could not run: $message"
  exit 2
}
switch $result {
  0 {puts "FLAT TIMING PASS: $mode $corner"}
  1 {puts "FLAT TIMING FAIL: $mode $corner"}
  3 {puts "FLAT TIMING ESTIMATE: $mode $corner met on [expr {$trees ? "propagated" : "ideal"}] clocks and [expr {$extracted ? "extracted" : "estimated"}] parasitics; not a sign-off figure"}
}
exit $result
