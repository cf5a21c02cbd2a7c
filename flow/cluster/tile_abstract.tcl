# ============================================================================
# tile_abstract.tcl : tile LEF and timing views for the cluster
# ============================================================================
# One session writes the LEF (VIEW=lef) or one corner's Liberty (VIEW=slow,
# typical or fast). A session with several corners gives the fast view the slow
# clock-to-output, which hides hold misses at the cluster.

set view       $::env(VIEW)
set tile_odb   $::env(TILE_ODB)
set tile_sdc   $::env(TILE_SDC)
set output_dir $::env(OUTPUT_DIR)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $output_dir
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $tile_odb
  write_abstract_lef -bloat_occupied_layers $output_dir/sdm_tile.lef
  exit
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
set process [dict get {slow SS typical TT fast FF} $view]
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach lib [glob -nocomplain $lib_dir/fakeram_256x*.lib] {
  read_liberty $lib
}

source [file join [file dirname [info script]] views_sdc.tcl]
set views_sdc [write_views_sdc $tile_sdc $output_dir/sdm_tile_views.sdc]

# A tile with a built tree is timed with propagated clocks and, once
# routed, with its extracted parasitics (TILE_SPEF).
set ::clock_tree_built [expr {[info exists ::env(TILE_CLOCK_TREE)] && $::env(TILE_CLOCK_TREE)}]
read_db $tile_odb
read_sdc $views_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  # Clock wires on M5, as the tile's flow estimates them. The platform's
  # clock default puts the port registers 34 ps later at SS.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The cluster adds its own clock arrival at the tile pin, so the source
# latency is left out of the model; the pin gets the slew of the cluster's
# tap buffer (views_sdc.tcl).
set_input_transition [tile_clock_pin_slew $view] [get_ports clk_core]
set_clock_latency -source 0 [all_clocks]
set lib_file $output_dir/sdm_tile_$view.lib
write_timing_model -library_name sdm_tile_$view $lib_file

# Derated check margins and the hold view's earliest outputs (view_timing.tcl).
# The reset's arc stays as the model wrote it: the tile bounds its release by
# a maximum delay without clock latency and gives it no hold check.
source [file join [file dirname [info script]] view_timing.tcl]
set keep {rst_core_n}
view_arc_timing $output_dir/sdm_tile_$view.arcs.tsv $view $views_sdc $keep
set patch_args [list $lib_file $output_dir/sdm_tile_$view.arcs.tsv]
foreach pin $keep {
  lappend patch_args --keep $pin
}
puts [exec python3 [file join [file dirname [info script]] view_patch.py] {*}$patch_args 2>@1]

# ----------------------------------------------------------------------------
# Clock pin before the tile's tree
# ----------------------------------------------------------------------------
# Without a tree the model gives clk_core the load of the whole clock net
# (672 fF), which the cluster's tree builder then drives with 1.9 ns of delay
# and balances every register to. Until the tile has its tree, the pin is
# given the input load of the buffer that will root it.
if {!$::clock_tree_built} {
  set root_load [get_property [lindex [get_lib_pins */BUFx24_ASAP7_75t_L/A] 0] capacitance]
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set pattern {(pin\("clk_core"\) \{[^\}]*?capacitance : )[0-9.]+;}
  if {![regsub $pattern $text "\\1[format %.4f $root_load];" text]} {
    error "tile_abstract: no capacitance for clk_core in $lib_file"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
}
