# ============================================================================
# sdm_tile_shift.sdc : tile constraints, scan shift mode
# ============================================================================
# Times are in ps and capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is free: the tester drives it like the other inputs (below), so
# that its tree to every scan enable and clock gate is timed in the shift
# cycle beside both inputs of each scan flop.

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------------
# The tester drives and strobes every port 4 ns into the 10 ns shift cycle.
set data_inputs [get_ports -filter "direction == input" {ex_st* cfg_req_* scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_core_n is asserted asynchronously and released through the tile's reset
# synchronizer, so it has no input delay. A maximum delay of half a core
# cycle bounds its spread to the synchronizer instead of a false path.
set_max_delay 555 -ignore_clock_latency -from [get_ports rst_core_n]

# The synchronizer retimes the release, so the reset has no hold check.
set_false_path -hold -from [get_ports rst_core_n]
