# ============================================================================
# eco.tcl : timing and port-buffer repair on the routed tile
# ============================================================================
# Runs in the flow's environment (make run) on 5_3_fillcell.odb and writes
# 5_4_eco.odb. Only the cells it adds or resizes move, and only the nets
# that they touch or that are wired across them are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]

set step_times {}
proc timed {name body} {
  set start [clock seconds]
  uplevel 1 $body
  set seconds [expr {[clock seconds] - $start}]
  lappend ::step_times $name $seconds
  puts [format "eco: %-22s %5d s" $name $seconds]
}

proc report_eco_timing {label} {
  puts "eco: timing $label"
  foreach scene {slow fast} {
    foreach delay {max min} {
      puts "eco: $label $scene $delay"
      report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end
      report_checks -scenes $scene -path_delay $delay -group_path_count 100 -slack_max 0 -format end
    }
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# ----------------------------------------------------------------------------
# Routed database and parasitics
# ----------------------------------------------------------------------------
# The SDC written after the tree holds the port budgets measured on it.
set ::clock_tree_built 1
timed load {
  load_design 5_3_fillcell.odb 4_cts.sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extraction rewrites every net's wire in the database, ordered from its
# driver, and the detailed router reads the rewritten wires as broken nets
# and about 900,000 markers. The routed block is therefore extracted in a
# run of its own, and this session extracts only after writing its result.
set before_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
timed extract_before {
  set ::env(ECO_SPEF) $before_spef
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    $flow_dir/../common/eco_rc.tcl >@ stdout 2>@ stderr
  read_spef $before_spef
}

# The port budgets count from the registers' mean arrival. Sign-off takes it
# on the routed tree, while 4_cts.sdc holds the tree step's estimate (a
# different reference register on route 6, and 7.5 ps more setup miss on
# ex_bundle_valid), so the flow's SDC is read again on the extracted tree.
read_sdc $::env(SDM_FLOW_SDC)
source [file join $flow_dir .. common flow_constraints.tcl]
set_propagated_clock [all_clocks]
report_eco_timing before

# Repair works on global-route estimates for the nets that it changes, while
# every other net keeps its extracted parasitics. The estimates alone read
# 10 to 13 ps better than extraction here, which hid these paths from the
# flow's own repair.
timed estimate {
  estimate_parasitics -global_routing
  read_spef $before_spef
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# The resizer legalizes each buffer that it inserts on the placer's grid,
# which exists only after a first placer run (without it, insert_buffer
# stops with a floating-point exception). That run has every cell locked,
# so it moves nothing.
proc lock_placed {keep} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

timed remove_fillers {
  remove_fillers
}
set locked [lock_placed {}]
timed placer_grid {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set connections [$net getName] [net_pins $net]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The scan stitch joins chain ends straight to the ports. Each port whose net
# reaches a cell other than a buffer gets a buffer of its own, placed at the
# cell that drives it.
set port_buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set port_buffers 0
timed port_buffers {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set unbuffered 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [[$iterm getInst] getMaster]]} {
        set unbuffered 1
      }
    }
    if {!$unbuffered} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $port_buffer_cell -load_pins [sta::find_pin [$bterm getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer_ -net_name port_buffer_net_
    } else {
      insert_buffer -buffer_cell $port_buffer_cell -net [sta::find_net [$net getName]] \
        -buffer_name port_buffer_ -net_name port_buffer_net_
    }
    puts "eco: port buffer on [$bterm getName]"
    incr port_buffers
  }
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# The flow's stages before routing repair slew on estimates. On the tile of
# the leaf-balanced tree, the sign-off extraction read three pins over the
# 320 ps limit at SS (u_cfg.dma_count[11]/SI at 342.8 ps), so the repair
# stage repairs slew and capacitance again, 25% and 10% below the limits as
# the cluster's does, which the new wires' extraction may take up.
set slew_repeaters 0
timed repair_design {
  set before_count [llength [$block getInsts]]
  repair_design -slew_margin 25 -cap_margin 10 -verbose
  set slew_repeaters [expr {[llength [$block getInsts]] - $before_count}]
  estimate_parasitics -global_routing
  read_spef $before_spef
}

# ----------------------------------------------------------------------------
# Repeaters on long wires
# ----------------------------------------------------------------------------
# Margins of 5 ps (setup) and the flow's hold margin cover the difference
# between the estimates on the new nets and their extraction after routing.
set setup_margin 5

# The stage also split the reset gate's long nets with a repeater halfway.
# On route 6 that made the path 7 ps slower after routing (the two halves
# took 38.4 and 31.2 ps where the whole net took 62.5 ps), so it is gone.
set repeaters 0

# ----------------------------------------------------------------------------
# Own clock buffer for late launches to outputs
# ----------------------------------------------------------------------------
# On route 6 the reset synchronizer's output flop, which gates the valid
# outputs, was clocked 35 ps after the registers' mean arrival, behind a leaf
# buffer that drives six flops, and ex_bundle_valid missed setup at SS by
# 5.3 ps with no cell on its path worth resizing. No ungated tree net that
# arrives earlier runs within 90 um of the flop. A register that launches a
# failing output path from behind a leaf buffer therefore gets a buffer of
# its own, fed from the leaf's input net beside the leaf (7 ps earlier on
# route 6). Taking the net one level higher stopped the resizer with
# EST-0104. Hold repair below then sees the earlier launch.
set clock_buffer_cell BUFx4_ASAP7_75t_SL
set own_clock_buffers 0
timed own_clock_buffer {
  set launches {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max 0] {
    if {![llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK]
    if {[llength $clock_pin]} {
      dict set launches [get_full_name $clock_pin] $clock_pin
    }
  }
  dict for {name pin} $launches {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set leaf [$other getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts "eco: no leaf buffer in front of $name"
      continue
    }
    # The resizer makes the buffer, so that its parasitics stay consistent,
    # and its input then moves up to the leaf's input net.
    lassign [$leaf getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $clock_buffer_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clkbuf_ -net_name eco_clknet_
    set inst ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
      }
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect [[$leaf findITerm A] getNet]
    [$iterm getNet] setSigType CLOCK
    puts "eco: $name clocked by [$inst getName] beside [$leaf getName]"
    incr own_clock_buffers
  }
  estimate_parasitics -global_routing
  read_spef $before_spef
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
timed repair_setup {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
# The own clock buffers are edits outside the resizer, which leave its
# parasitics marked invalid, and the hold repair then stops with EST-0104
# unless they are estimated again.
timed repair_hold {
  estimate_parasitics -global_routing
  read_spef $before_spef
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 20 \
    -max_buffer_percent 1 -verbose
}

# Hold at the fast corner is judged again in a session of that corner alone
# (flow/common/fast_hold.tcl): this session, with both corners loaded, read
# the input path to u_cfg.u_second.q[128] at +17.8 ps where sign-off read
# -1.0 ps. Endpoints under 6 ps there get a delay buffer, in up to two
# passes.
source $flow_dir/../common/fast_hold.tcl
set hold_cell $::env(HOLD_BUF_CELL)
set delay_buffers 0
timed delay_buffers {
  set delay_buffers [fast_hold_buffers 6 2 $before_spef $::env(SDM_FLOW_SDC) $hold_cell]
}
report_eco_timing repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every cell that the repair did not add or resize is locked, so the placer
# moves only the new and resized ones into the gaps left by the fillers.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set changed $inst 1
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $inst 1
    incr resized
  }
}
puts "eco: $added cells added ($port_buffers port buffers, $slew_repeaters by slew repair, $repeaters repeaters, $delay_buffers delay buffers), $resized resized"

set locked [lock_placed $changed]
timed detailed_placement {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# A net is routed again when its pins changed or one of its cells was added,
# resized or moved. Every net keeps its guides, so that the router can rip up
# any of them.
set dirty {}
foreach inst [dict keys $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set changed_nets [dict size $dirty]

# Wiring beside the changed cells
# The router's first three passes never move a net that still has its wires,
# and an old wire on M1 to M3 over a new cell can short that cell's pin access
# for good (four such shorts stayed through every pass on route 5). Every net
# with wiring on those layers within two sites of a changed cell is therefore
# routed again too.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach_x [expr {2 * $site_width}]
set reach_y 36
set near_boxes {}
foreach inst [dict keys $changed] {
  set box [$inst getBBox]
  lappend near_boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}

proc boxes_hit {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 1
    }
  }
  return 0
}

# The wire is decoded point by point. One decoder serves every net, because
# deleting a decoder from Tcl frees it twice.
set ::wire_decoder [odb::dbWireDecoder]
proc wire_crosses {wire boxes layers} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {![llength $previous]} {
        set previous $point
      }
      lassign $previous x0 y0
      lassign $point x1 y1
      if {$layer in $layers && [boxes_hit $boxes [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                  [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]} {
        return 1
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
}

# Only nets whose pins come within 2 um of a changed cell are decoded.
proc net_box {net} {
  set box {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set rect [$term getBBox]
    if {![llength $box]} {
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                 [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
    }
  }
  return $box
}

set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set neighbours 0
timed neighbour_nets {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $dirty [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set box [net_box $net]
    if {$wire eq "NULL" || ![llength $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {![boxes_hit $near_boxes [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]} {
      continue
    }
    if {[wire_crosses $wire $near_boxes {M1 M2 M3}]} {
      dict set dirty [$net getName] $net
      incr neighbours
    }
  }
}

dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $dirty] nets to route ($changed_nets changed, $neighbours beside the changed cells)"

timed global_route {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# Clock rules on kept wiring
# The router applies a clock net's rule (double spacing) everywhere except
# near its pins, where it tapers to the default rule, and it does not keep
# that taper in the database. Read back, the tapered wiring beside the rails
# gave 565 of the 570 markers of route 5. The rule is lifted from the clock
# nets that keep their wires while the router runs, and restored after it.
# A lifted net that the router rips up in a late pass is routed again to the
# default rule only.
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $dirty [$net getName]]} {
    dict set lifted $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: clock rule lifted from [dict size $lifted] routed nets"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force {*}[glob -nocomplain $drc_report*]
timed detailed_route {
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$route_args
}
dict for {net rule} $lifted {
  $net setNonDefaultRule $rule
}

# ----------------------------------------------------------------------------
# Fill, supplies and checks
# ----------------------------------------------------------------------------
timed filler_placement {
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect

# The router writes its report only when it finishes, so a missing report
# fails the stage like a marker does.
if {![file exists $drc_report]} {
  error "eco: router report $drc_report missing"
}
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco: $markers router markers"

if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "eco: $markers router markers left"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

timed extract_after {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
  read_spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
}
report_eco_timing routed

puts "eco: step times"
foreach {name seconds} $step_times {
  puts [format "eco:   %-22s %5d s" $name $seconds]
}
