# ============================================================================
# views_sdc.tcl : tile constraints for its views and latencies
# ============================================================================

# The cluster's tree drives the tile's clock pin, and write_timing_model
# counts an input's driving cell into every arc (about 25 ps), so the tile's
# views and latencies are taken without set_driving_cell. With it, the tile's
# port registers read 60 ps later at SS than behind the cluster's tap buffer.
proc write_views_sdc {tile_sdc views_sdc} {
  set handle [open $tile_sdc]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $views_sdc w]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $handle $line
    }
  }
  close $handle
  return $views_sdc
}

# Slew of the cluster's tap buffer at the tile's clock pin, the mean over the
# six tiles in sign-off 10 (route 7 with repair 10): 26.0 ps at SS, 21.8 ps
# at TT and 20.6 ps at FF. The views and latencies are taken with it, since
# an ideal edge puts the tile's registers 2 to 3 ps early. With it, the
# cluster on the views read setup at SS and hold at FF within 2.3 ps and
# 0.7 ps of flat timing on the same databases (runs/tile_views_derated.rst).
proc tile_clock_pin_slew {view} {
  return [dict get {slow 26.0 typical 21.8 fast 20.6} $view]
}
