# ============================================================================
# eco.tcl : timing and port-buffer repair on the routed tile
# ============================================================================
# Runs in the flow's environment (make run) on 5_3_fillcell.odb and writes
# 5_4_eco.odb. Only the cells it adds or resizes move, and only the nets
# that they touch lose their wires and are routed again.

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
    $flow_dir/eco_rc.tcl >@ stdout 2>@ stderr
  read_spef $before_spef
}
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
# Repeaters on long wires
# ----------------------------------------------------------------------------
# Margins of 5 ps (setup) and the flow's hold margin cover the difference
# between the estimates on the new nets and their extraction after routing.
set setup_margin 5

# The reset gate's outputs start at the reset synchronizer on the south edge
# and cross the whole tile to the north pins. The resizer estimates these
# wires 10 ps faster than extraction and finds nothing to fix, so each path
# within the margin gets a repeater halfway along its longest net, where
# that net is longer than 40 um.
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set repeater_cell BUFx12f_ASAP7_75t_SL
set repeaters 0
timed repeaters {
  set dbu [$block getDbUnitsPerMicron]
  set splits [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
    set longest 40.0
    set best {}
    set driver {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set driver [pin_xy $pin]
      } elseif {$direction eq "input" && [llength $driver]} {
        set load [pin_xy $pin]
        if {![llength $load]} {
          continue
        }
        lassign $driver x0 y0
        lassign $load x1 y1
        set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        if {$length > $longest} {
          set longest $length
          set best [list $pin [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        }
      }
    }
    if {[llength $best]} {
      dict set splits [get_full_name [lindex $best 0]] $best
    }
  }
  dict for {name split} $splits {
    lassign $split pin x y
    insert_buffer -buffer_cell $repeater_cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco_repeater_ -net_name eco_repeater_net_
    puts [format "eco: repeater before %s at (%.1f, %.1f)" $name $x $y]
    incr repeaters
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
timed repair_setup {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
timed repair_hold {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 20 \
    -max_buffer_percent 1 -verbose
}

# Endpoints that the resizer left below zero get a delay buffer at the pin.
set hold_cell $::env(HOLD_BUF_CELL)
set delay_buffers 0
timed delay_buffers {
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
    if {![dict size $pins]} {
      break
    }
    dict for {name pin} $pins {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -buffer_name eco_delay_ -net_name eco_delay_net_
      puts "eco: delay buffer at $name"
      incr delay_buffers
    }
  }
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
puts "eco: $added cells added ($port_buffers port buffers, $repeaters repeaters, $delay_buffers delay buffers), $resized resized"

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
# resized or moved. Every other net keeps its wires, and its guides are
# dropped, so that track assignment and the first passes of the detailed
# router see only the changed nets.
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
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $dirty] nets to route"

timed global_route {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $dirty [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    $net clearGuides
    incr kept
  }
}
puts "eco: guides dropped on $kept routed nets"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report
timed detailed_route {
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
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
