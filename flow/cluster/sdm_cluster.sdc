# ============================================================================
# sdm_cluster.sdc : cluster constraints for the func and shift modes
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF. SIGNOFF_MODE selects the
# mode (func when unset), as a Tcl or an environment variable.

set signoff_session 1
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
  set signoff_session 0
}
if {$mode ni {func shift}} {
  error "sdm_cluster.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  set core_period 1111
  set fabric_period 1876
} else {
  set core_period 10000
  set fabric_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period $fabric_period [get_ports clk_fab]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only. They are seen here only when the
# cluster is timed flat with the tiles' netlists.
set typical_only [get_lib_cells -quiet */fakeram_*]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set reset_ports     [get_ports {rst_core_n rst_fab_n}]
set ex_inputs       [get_ports {ex*_st0_data* ex*_st1_data*}]
set ex_outputs      [get_ports {ex*_bundle* ex*_stall ex*_ld*}]
set axi_inputs      [get_ports -filter "direction == input" axi_*]
set axi_outputs     [get_ports -filter "direction == output" axi_*]
set scan_core_in    [get_ports {scan_in[*]}]
set scan_core_out   [get_ports {scan_out[*]}]
set scan_fabric_in  {}
set scan_fabric_out {}
foreach bit {51 52 53} {
  lappend scan_fabric_in  [get_ports "scan_in\[$bit\]"]
  lappend scan_fabric_out [get_ports "scan_out\[$bit\]"]
}
set scan_core_in  [delete_from_list $scan_core_in $scan_fabric_in]
set scan_core_out [delete_from_list $scan_core_out $scan_fabric_out]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Func sign-off holds scan_en low: the scan flops take their functional
# inputs and the clock gates their enables. Shift leaves it free, with the
# tester's input delay (scan ports, below), so that its tree to every scan
# enable and clock gate is timed in the shift cycle beside both inputs of
# each scan flop. The flow leaves it free in func too.
if {$mode eq "func" && $signoff_session} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5  $ex_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_reference   [at_mean_arrival clk_core]
set fabric_reference [at_mean_arrival clk_fab]

# SDM_REVISION = B gives revision B's budgets, which the base database is
# measured against before its ECO.
if {[info exists ::SDM_REVISION]} {
  set revision $::SDM_REVISION
} elseif {[info exists ::env(SDM_REVISION)]} {
  set revision $::env(SDM_REVISION)
} else {
  set revision base
}
if {$revision ni {base B}} {
  error "sdm_cluster.sdc: unknown revision $revision"
}

if {$mode eq "func" && $revision eq "B"} {
  set ex_delay  720
  set axi_delay 940
} elseif {$mode eq "func"} {
  set ex_delay  645
  set axi_delay 750
} else {
  set ex_delay  4000
  set axi_delay 4000
}

set_input_delay  {*}$core_reference -max $ex_delay $ex_inputs
set_input_delay  {*}$core_reference -min 0         $ex_inputs
set_output_delay {*}$core_reference -max $ex_delay $ex_outputs
set_output_delay {*}$core_reference -min 0         $ex_outputs

set_input_delay  {*}$fabric_reference -max $axi_delay $axi_inputs
set_input_delay  {*}$fabric_reference -min 0          $axi_inputs
set_output_delay {*}$fabric_reference -max $axi_delay $axi_outputs
set_output_delay {*}$fabric_reference -min 0          $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
  # The tester drives scan_en 4 ns into the shift cycle like the scan inputs.
  # It enables scan flops of both clocks, so it is timed against each.
  set_input_delay  {*}$core_reference   -max 4000 [get_ports scan_en]
  set_input_delay  {*}$core_reference   -min 0    [get_ports scan_en]
  set_input_delay  {*}$fabric_reference -max 4000 [get_ports scan_en] -add_delay
  set_input_delay  {*}$fabric_reference -min 0    [get_ports scan_en] -add_delay
  set_input_delay  {*}$core_reference   -max 4000 $scan_core_in
  set_input_delay  {*}$core_reference   -min 0    $scan_core_in
  set_output_delay {*}$core_reference   -max 4000 $scan_core_out
  set_output_delay {*}$core_reference   -min 0    $scan_core_out
  set_input_delay  {*}$fabric_reference -max 4000 $scan_fabric_in
  set_input_delay  {*}$fabric_reference -min 0    $scan_fabric_in
  set_output_delay {*}$fabric_reference -max 4000 $scan_fabric_out
  set_output_delay {*}$fabric_reference -min 0    $scan_fabric_out
} else {
  # Scan data are ignored while scan_en is low and have no functional budget,
  # so each pin keeps half a period outside, counted from the registers' mean
  # arrival like the other ports.
  set core_half   [expr {$core_period / 2}]
  set fabric_half [expr {$fabric_period / 2}]
  set_input_delay  {*}$core_reference   -max $core_half   $scan_core_in
  set_input_delay  {*}$core_reference   -min 0            $scan_core_in
  set_output_delay {*}$core_reference   -max $core_half   $scan_core_out
  set_output_delay {*}$core_reference   -min 0            $scan_core_out
  set_input_delay  {*}$fabric_reference -max $fabric_half $scan_fabric_in
  set_input_delay  {*}$fabric_reference -min 0            $scan_fabric_in
  set_output_delay {*}$fabric_reference -max $fabric_half $scan_fabric_out
  set_output_delay {*}$fabric_reference -min 0            $scan_fabric_out
  # The flow leaves scan_en free in func, so that the shift paths between
  # scan flops and its own tree to every scan enable get hold repair. It
  # arrives with the registers' mean clock, as in shift mode, against both
  # clocks. From the clock tree on, the flow bounds its setup by the shift
  # mode's window (flow_constraints.tcl).
  if {!$signoff_session} {
    set_input_delay {*}$core_reference   0 [get_ports scan_en]
    set_input_delay {*}$fabric_reference 0 [get_ports scan_en] -add_delay
  }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through synchronizers
# in the cluster and in each tile, so they are bounded from the pin instead
# of timed to a clock. One core period covers the trunk to the farthest tile
# and the setup arc of the tile's rst_core_n pin (389 ps in its slow model).
# The input delays only name a clock for the report, and the bound replaces
# them.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_fab  [get_ports rst_fab_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# an asynchronous pin has no hold relation, so only the bound above stands
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Gray pointers, synchronizer inputs and FIFO words between the asynchronous
# clocks arrive within one core period, so a synchronizer never sees pointer
# bits more than one of its cycles apart.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# the two clocks have no phase relation, so a hold check has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
