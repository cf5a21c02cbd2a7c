# ============================================================================
# level_offset.tcl : clock offset between the cluster and its tiles
# ============================================================================
# Sourced by the repair stage (eco.tcl) and its offset trial
# (eco_offset.tcl), with the tiles' latencies (TILE_LATENCY_FILES) loaded.

source [file join [file dirname [info script]] clock_report.tcl]

# The clk_core pins of the tiles
proc ::tile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk_core] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/clk_core]
    }
  }
  if {![llength $pins]} {
    error "tile_clock_pins: no tile with a clk_core pin"
  }
  return $pins
}

# Offset (ps) at each corner: the mean arrival at the top's clk_core
# registers less the mean of each tile's clock pin arrival plus the tile's
# own mean latency to its port registers.
proc ::level_offsets {tile_pins} {
  sta::worst_slack_cmd max
  set top {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    dict for {corner time} $corners {
      dict lappend top $corner $time
    }
  }
  # The corners loaded in this session: both in the repair, one in each of
  # the offset trial's sessions.
  if {![dict size $top]} {
    error "level_offsets: no arrival at the top's clk_core registers"
  }
  set offsets {}
  foreach corner [dict keys $top] {
    if {![info exists ::tile_latency($corner,port,mean)]} {
      error "level_offsets: no $corner-corner tile latency"
    }
    set values [dict get $top $corner]
    set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sum 0.0
    foreach pin $tile_pins {
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]
      set sum [expr {$sum + $arrival + $::tile_latency($corner,port,mean) * 1e-12}]
    }
    dict set offsets $corner [expr {($top_mean - $sum / [llength $tile_pins]) * 1e12}]
  }
  return $offsets
}
proc ::offset_cost {offsets} {
  return [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
}

