# ============================================================================
# hold_repair.tcl : hold repair in rounds, stopped when it stalls
# ============================================================================
# The resizer can keep adding one buffer an iteration on endpoints that no
# buffer helps, and its pass limit does not stop it: at the tile's global
# route it added 4,900 buffers on u_xbar.a2_enable[1]/SI and a1_enable[1]/SI
# after the last useful one, for no change in slack. Repair therefore runs
# in rounds of 500 iterations and stops once a round gains less than 1% of
# the hold TNS counted against the margin.

# Sum of (slack - margin) over data pins and outputs below the margin (ps)
proc ::hold_margin_tns {margin} {
  set tns 0.0
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$slack < $margin} {
      set tns [expr {$tns + $slack - $margin}]
    }
  }
  return $tns
}

# Runs the given repair command with -hold in rounds. A buffer-limit error
# (RSZ-0060) ends the repair and is reported.
proc ::bounded_hold_repair {repair args} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set before [hold_margin_tns $margin]
  for {set round 1} {$round <= 20 && $before < 0} {incr round} {
    if {[catch {{*}$repair -hold -max_iterations 500 -max_buffer_percent 30 {*}$args} message]} {
      puts "hold_repair: stopped: $message"
      break
    }
    set after [hold_margin_tns $margin]
    puts [format "hold_repair: round %d, hold TNS below a %s ps margin %.1f ps, then %.1f ps" \
      $round $margin $before $after]
    if {$after - $before < 0.01 * abs($before)} {
      break
    }
    set before $after
  }
}
