# ============================================================================
# flow_constraints.tcl : flow-only additions to the level's SDC
# ============================================================================
# Sourced after each read_sdc from the clock tree on. Sign-off reads the
# level's own SDC without these.

# scan_en is constant in both sign-off modes (0 in func, 1 in shift). The
# flow leaves it free only so that the shift paths get hold repair, and at
# the functional period its fanout to the scan enables read up to -41 ps
# after the tile's global route, which took the setup repair's effort from
# the functional paths. Those paths are left out of setup repair.
set_false_path -setup -from [get_ports scan_en]
