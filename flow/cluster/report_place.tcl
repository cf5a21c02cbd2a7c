# ============================================================================
# report_place.tcl : cluster figures, clock tree and congestion
# ============================================================================
# Run through ORFS (make run RUN_SCRIPT=...), which provides the corners and
# views. Timing is judged with the committed SDC, both corners loaded. With
# CLUSTER_STAGE=cts the clocks are propagated and the tree is measured.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CLUSTER_STAGE)] ? $::env(CLUSTER_STAGE) : "place"}]
set ::clock_tree_built [expr {$stage ne "place"}]
load_design [file tail $::env(CLUSTER_ODB)] [dict get {place 3_place.sdc cts 4_cts.sdc grt 5_1_grt.sdc} $stage]
read_sdc $::env(CLUSTER_SDC)

# A routed stage is timed on its global routes, which are built again here,
# since the database keeps no guides. Nothing is saved. Ten rip-up rounds
# are enough to rank congestion, and a congested placement ran about 40 s a
# round against the stock 50.
proc route_for_congestion {stage} {
  if {[info exists ::env(SDM_LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(SDM_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -allow_congestion -verbose -congestion_iterations 10 \
    -congestion_report_file $::env(REPORTS_DIR)/cluster_${stage}_congestion.rpt
}
# Clock wires on M5, as the tree was built and balanced
set_wire_rc -clock -layer M5
if {$stage eq "grt"} {
  route_for_congestion $stage
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/cluster_$stage.rpt w]
proc figure {name value} {
  upvar report report
  puts $report [format "%-28s %s" $name $value]
  puts [format "%-28s %s" $name $value]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  figure setup_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  figure setup_tns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  figure hold_wns_${corner}_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  figure hold_tns_${corner}_ps  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

foreach {name side patterns} {
  ex_in   -from {ex*_st0_data* ex*_st1_data*}
  ex_out  -to   {ex*_bundle* ex*_stall ex*_ld*}
  axi_in  -from {axi_aw* axi_w* axi_ar* axi_bready axi_rready}
  axi_out -to   {axi_b* axi_r* axi_awready axi_wready axi_arready}
} {
  set path [lindex [find_timing_paths $side [get_ports $patterns] -path_delay max -scenes slow -sort_by_slack] 0]
  figure port_${name}_slack_slow_ps [format %.1f [sta::time_sta_ui [$path slack]]]
}

# ----------------------------------------------------------------------------
# Own cells
# ----------------------------------------------------------------------------
set tile_y    $::env(CLUSTER_TILE_Y)
set core      [$block getCoreArea]
set core_x0   [ord::dbu_to_microns [$core xMin]]
set core_x1   [ord::dbu_to_microns [$core xMax]]
set core_y0   [ord::dbu_to_microns [$core yMin]]
set tile_top  [ord::dbu_to_microns [[[$block findInst u_tile0] getBBox] yMax]]
set cells 0
set flops 0
set channel_cells 0
set area 0.0
set strip_area 0.0
set strip_cells 0
set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[$master isSequential] && ![string match ICG* $name]} { incr flops }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr vt_count $vt }
  lassign [$inst getLocation] x y
  if {[ord::dbu_to_microns $y] < $tile_y} {
    incr strip_cells
    set strip_area [expr {$strip_area + $cell_area}]
  } elseif {[ord::dbu_to_microns $y] < $tile_top} {
    incr channel_cells
  }
}
figure placed_cells $cells
figure flops $flops
figure cell_area_um2 [format %.1f $area]
foreach vt {L R SL} {
  figure vt_${vt}_pct [format %.1f [expr {100.0 * [dict get $vt_count $vt] / max($cells, 1)}]]
}
set strip_total [expr {($core_x1 - $core_x0) * ($tile_y - $core_y0)}]
figure south_strip_cells $strip_cells
figure south_strip_util_pct [format %.1f [expr {100.0 * $strip_area / $strip_total}]]
figure channel_cells $channel_cells

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Latency of the top's own registers, midway between early and late, as the
# port budgets count it. Tile pins are listed apart, because the abstract
# still has ideal clocks inside the tile.
if {$::clock_tree_built} {
  set latencies [::clock_arrival::latencies sdm_tile]
  foreach clock {clk_core clk_fab} {
    foreach corner {slow fast} {
      set values {}
      dict for {pin corners} [dict get $latencies $clock] {
        lappend values [dict get $corners $corner]
      }
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      figure ${clock}_${corner}_registers [llength $values]
      figure ${clock}_${corner}_latency_min_ps  [format %.1f [expr {[lindex $values 0] * 1e12}]]
      figure ${clock}_${corner}_latency_mean_ps [format %.1f [expr {$mean * 1e12}]]
      figure ${clock}_${corner}_latency_max_ps  [format %.1f [expr {[lindex $values end] * 1e12}]]
      figure ${clock}_${corner}_skew_ps [format %.1f [expr {([lindex $values end] - [lindex $values 0]) * 1e12}]]
    }
  }
  for {set t 0} {$t < 6} {incr t} {
    set vertex [lindex [[get_pins u_tile$t/clk_core] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    foreach corner {slow fast} {
      figure tile${t}_clk_${corner}_ps [format %.1f [expr {[dict get $arrival clk_core $corner] * 1e12}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
close $report
set paths $::env(REPORTS_DIR)/cluster_${stage}_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $paths
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $paths
check_setup -verbose >> $paths
if {$::clock_tree_built} {
  report_clock_skew -scenes slow >> $paths
  report_clock_skew -scenes fast -hold >> $paths
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# After placement, a trial global route shows overflow in the channels and
# the strip. From the tree on, the global-route stage itself shows it.
if {$stage eq "place"} {
  route_for_congestion $stage
}
