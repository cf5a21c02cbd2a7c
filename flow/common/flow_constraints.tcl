# ============================================================================
# flow_constraints.tcl : flow-only additions to the level's SDC
# ============================================================================
# Sourced after each read_sdc from the clock tree on. Sign-off reads the
# level's own SDC without these.

# scan_en switches between shift and capture at the tester's 10 ns shift
# period, and sign-off times it to every scan enable in shift mode, where the
# tester drives it 4 ns into the cycle. The flow times the func mode only, in
# which the functional period would ask the enable tree for a speed that no
# mode needs (up to -41 ps after the tile's global route, taking the setup
# repair's effort from the functional paths). So its setup is bounded by the
# shift mode's window instead, counted from the pin with its input delay:
# 10000 - 4000 = 6000 ps. Its hold check stays as the level's SDC sets it.
set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_en]
