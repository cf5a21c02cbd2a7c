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
