# ============================================================================
# eco.tcl : timing, slew and port-buffer repair on a routed level
# ============================================================================
# Runs in the flow's environment (make run) on 5_3_fillcell.odb and writes
# 5_4_eco.odb. Only the cells it adds or resizes move, and only the nets
# that they touch or that are wired across them are routed again.
#
# Settings, from the make rule:
#   SDM_ECO_SDC            the level's own SDC, read again on the routed tree
#   SDM_ECO_HOLD_MARGIN    hold margin of the repair (ps)
#   SDM_ECO_HOLD_FLOOR     endpoints that the repair leaves below this hold
#                          slack (ps) at the fast corner, timed alone, get a
#                          delay buffer at the pin (fast_hold.tcl)
#   SDM_ECO_HOLD_PASSES    passes of those delay buffers
#   SDM_ECO_REPAIR_DESIGN  1: slew and capacitance repair with SLEW_MARGIN
#                          and CAP_MARGIN before the timing repair
#   SDM_ECO_CLOCK_SLEW     clock pins over this slew at the slow corner (ps)
#                          get a larger driver or repeaters; 0 leaves the
#                          tree alone
#   SDM_ECO_CLOCK_BUFFER_SLEW clock buffer inputs over this slew (ps) get the
#                          same repeaters
#   SDM_ECO_CLOCK_SEGMENT  longest clock wire between repeaters (um)
#   SDM_ECO_CLOCK_REPEATER cell of those repeaters
#   SDM_ECO_SLEW_MARGIN    slew margin of the repair (% of the limit)
#   SDM_ECO_LOW_METAL      signal nets with more wire than this on M1 to M3
#                          (um) get repeaters; 0 leaves them alone
#   SDM_ECO_DATA_SEGMENT   longest signal wire between those repeaters (um)
#   SDM_ECO_FULL_REROUTE   1: every net is routed again on its guides, not
#                          only the changed nets and their neighbours
#   SDM_ECO_OFFSET_ROOT    the branch root of the top's own registers
#   SDM_ECO_OFFSET_CELLS   cells that may go in front of that root to centre
#                          the clock offset to the tiles (TILE_LATENCY_FILES)
#                          between the corners (eco_offset.tcl); empty leaves
#                          the root as built
#   SDM_ECO_OFFSET_SHIFT   distance (um, east positive) that the root moves
#                          along its row instead; 0 leaves it in place
#   SDM_ECO_OWN_CLOCK_PINS register clock pins that get a clock buffer of
#                          their own beside their leaf buffer, besides those
#                          that launch failing output paths
#   SDM_ECO_VT_MARGIN      endpoints under this setup slack (ps) at the slow
#                          corner get SLVT twins of the cells on their paths
#                          (vt_swap.tcl); 0 swaps nothing
#   SDM_ECO_VT_HOLD_GUARD  cells through which hold slack is under this (ps)
#                          keep their threshold voltage
#   SDM_ECO_REPAIR_TIMING  1: the resizer's setup and hold repair; 0: only
#                          the swaps and the fast-corner delay buffers
# The stage reads 5_3_fillcell.odb of its flow variant: a second repair on a
# repaired database runs in a variant of its own, whose 5_3_fillcell.odb is
# the first repair's result.
# The tile's repair stage (flow/tile/eco.tcl) is the first version of this
# script; it shares the extraction (eco_rc.tcl) and the fast-corner hold
# check (fast_hold.tcl) with this one.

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
    $flow_dir/eco_rc.tcl >@ stdout 2>@ stderr
  read_spef $before_spef
}

# The port budgets count from the registers' mean arrival. Sign-off takes it
# on the routed tree, while 4_cts.sdc holds the tree step's estimate (on the
# tile's route 6 a different reference register, and 7.5 ps more setup miss
# on ex_bundle_valid), so the level's SDC is read again on the extracted tree.
foreach name {SDM_ECO_SDC SDM_ECO_HOLD_MARGIN SDM_ECO_REPAIR_DESIGN SDM_ECO_CLOCK_SLEW SDM_ECO_CLOCK_SEGMENT
    SDM_ECO_CLOCK_REPEATER SDM_ECO_FULL_REROUTE SDM_ECO_SLEW_MARGIN SDM_ECO_LOW_METAL SDM_ECO_DATA_SEGMENT
    SDM_ECO_HOLD_FLOOR SDM_ECO_OFFSET_ROOT SDM_ECO_OFFSET_CELLS SDM_ECO_OFFSET_SHIFT SDM_ECO_OWN_CLOCK_PINS
    SDM_ECO_VT_MARGIN SDM_ECO_VT_HOLD_GUARD SDM_ECO_REPAIR_TIMING} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
read_sdc $::env(SDM_ECO_SDC)
source $flow_dir/flow_constraints.tcl
set_propagated_clock [all_clocks]
report_eco_timing before

# Repair works on global-route estimates for the nets that it changes, while
# every other net keeps its extracted parasitics. On the tile the estimates
# alone read 10 to 13 ps better than extraction, which hid its last paths
# from the flow's own repair.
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
# Parasitics of the changed nets
# ----------------------------------------------------------------------------
# Each read_spef replaces every parasitic in the session, estimates too, so
# a net that the repair adds or reconnects had no wire at all once the
# extracted file was read again: on route 4 the clock pin of
# u_core_reset.sync_stage1, moved behind a new repeater, read 32 ps early at
# FF and its hold +57.7 ps where the routed result was -12.7 ps. The
# estimates are therefore written out, and each corner reads one file: the
# extracted nets whose pins are unchanged, and the estimate of every other
# net. The estimate file counts in fF, kohm and ps, the extracted one in pF,
# ohm and ns.
proc changed_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
      dict set found [string map {\\ {}} $name] 1
    }
  }
  return $found
}

proc spef_fields {line} {
  return [regexp -all -inline {\S+} $line]
}

proc merge_spef {extracted estimated out_file changed} {
  set blocks {}
  set found 0
  set in [open $estimated]
  fconfigure $in -buffersize 1000000
  set keep 0
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      lassign [spef_fields $line] -> name cap
      set keep [dict exists $changed [string map {\\ {}} $name]]
      if {$keep} {
        lappend blocks "*D_NET $name [expr {$cap * 1e-3}]"
        incr found
        set section ""
      }
      continue
    }
    if {!$keep} {
      continue
    }
    set fields [spef_fields $line]
    switch -glob -- [lindex $fields 0] {
      {\*CONN} - {\*CAP} - {\*RES} {
        set section [lindex $fields 0]
        lappend blocks $line
      }
      {\*END} {
        lappend blocks $line
        set keep 0
      }
      default {
        if {$section eq "*CAP" && [llength $fields] in {3 4}} {
          lset fields end [expr {[lindex $fields end] * 1e-3}]
          lappend blocks [join $fields]
        } elseif {$section eq "*RES" && [llength $fields] == 4} {
          lset fields end [expr {[lindex $fields end] * 1e3}]
          lappend blocks [join $fields]
        } elseif {$section eq "*CONN" || [llength $fields] == 0} {
          lappend blocks $line
        } else {
          error "eco: unparsed line in $estimated: $line"
        }
      }
    }
  }
  close $in
  set in [open $extracted]
  set out [open $out_file w]
  fconfigure $in -buffersize 1000000
  fconfigure $out -buffersize 1000000
  set names {}
  set dropping 0
  while {[gets $in line] >= 0} {
    if {$dropping} {
      if {[string match {\*END*} $line]} {
        set dropping 0
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set key [lindex [spef_fields $line] 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      if {[dict exists $changed $name]} {
        set dropping 1
        continue
      }
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set names $key [string map {\\ {}} $name]
    }
    puts $out $line
  }
  puts $out ""
  puts $out [join $blocks "\n"]
  close $in
  close $out
  return $found
}

proc annotate {label} {
  set changed [changed_nets]
  set stem $::env(OBJECTS_DIR)/5_4_eco_estimate
  file delete -force {*}[glob -nocomplain ${stem}_*.spef]
  estimate_parasitics -global_routing -spef_file $stem.spef
  set files [lsort [glob -nocomplain ${stem}_*.spef]]
  if {![llength $files]} {
    error "eco: estimate_parasitics wrote no file ${stem}_<corner>.spef"
  }
  foreach file $files {
    set corner [string range [file rootname [file tail $file]] [string length [file tail $stem]_] end]
    set merged $::env(OBJECTS_DIR)/5_4_eco_merged_$corner.spef
    set found [merge_spef $::before_spef $file $merged $changed]
    read_spef -corner $corner $merged
  }
  puts "eco: parasitics $label: extracted, with estimates for $found of [dict size $changed] changed nets"
}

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
# Repeater chains
# ----------------------------------------------------------------------------
# Load pins of one driver farther than half a segment from it, those within
# 20 um of each other in x together, get a chain of repeaters evenly spaced
# from the driver towards their centre, no wire longer than one segment.
# Returns the number of repeaters; with sig_type CLOCK the new nets are
# clock nets.
proc compare_x {first second} {
  set x0 [lindex [[[sta::sta_to_db_pin $first] getInst] getLocation] 0]
  set x1 [lindex [[[sta::sta_to_db_pin $second] getInst] getLocation] 0]
  return [expr {$x0 < $x1 ? -1 : ($x0 > $x1 ? 1 : 0)}]
}
proc far_pins {inst pins segment} {
  lassign [$inst getLocation] x0 y0
  set near {}
  set far {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $segment / 2} {
      lappend far $pin
    } else {
      lappend near $pin
    }
  }
  return [list $near $far]
}
proc repeater_chains {name inst far segment cell prefix sig_type} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x0 y0
  set added 0
  set groups {}
  foreach pin [lsort -command [list compare_x] $far] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x1 y1
    if {[llength $groups] && $x1 - [lindex $groups end 0] <= 20 * $dbu} {
      lset groups end 1 [concat [lindex $groups end 1] [list $pin]]
      lset groups end 2 [concat [lindex $groups end 2] [list $x1 $y1]]
    } else {
      lappend groups [list $x1 [list $pin] [list $x1 $y1]]
    }
  }
  foreach group $groups {
    lassign $group first group_pins points
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group_pins]
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
    set segments [expr {max(2, int(ceil($distance / $segment)))}]
    # The repeater nearest the pins comes first; each next one drives the
    # input of the one before.
    set loads $group_pins
    for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
      set x [expr {($x0 + ($cx - $x0) * $k / double($segments)) / $dbu}]
      set y [expr {($y0 + ($cy - $y0) * $k / double($segments)) / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list $x $y] -buffer_name ${prefix}_ -net_name ${prefix}_net_
      set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
      $net setSigType $sig_type
      set repeater [[$net getFirstOutput] getInst]
      set loads [list [sta::find_pin [$repeater getName]/A]]
      incr added
    }
    [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType $sig_type
    puts [format "eco: %s wire from %s to %d pins (%s), %.1f um, split by %d repeaters" \
      [string tolower $sig_type] $name $count [get_full_name [lindex $group_pins 0]] \
      [expr {$distance / $dbu}] [expr {$segments - 1}]]
  }
  return $added
}

# ----------------------------------------------------------------------------
# Long wires on the lower layers
# ----------------------------------------------------------------------------
# M1 to M3 carry several times the resistance per um of the layers above,
# and the slew at the end of a long wire there moves with its neighbours,
# which the full reroute changes. On route 4 the BUFx3 place7127 drove
# _15745_/A over 128 um of M2: extracted before the repair it read 226.2 ps
# at SS, below the repair's margin, and after the full reroute, on the same
# layer and length, its wire capacitance rose from 24.5 to 30.0 fF and the
# pin read 331.6 ps (limit 320 ps). The next pins moved by 32% and 26%. A
# signal net with more than SDM_ECO_LOW_METAL um of routed wire on M1 to M3
# therefore gets repeaters towards its far pins, no wire longer than
# SDM_ECO_DATA_SEGMENT, whatever its present slew.
set data_repeaters 0
set data_repeater_cell BUFx4_ASAP7_75t_L
# The wire is decoded point by point. One decoder serves every net, because
# deleting a decoder from Tcl frees it twice.
set ::wire_decoder [odb::dbWireDecoder]
proc low_metal_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set length 0
  set layer ""
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous] && $layer in {M1 M2 M3}} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  return $length
}
timed long_wires {
  if {$::env(SDM_ECO_LOW_METAL) > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$::env(SDM_ECO_LOW_METAL) * $dbu}]
    set segment [expr {$::env(SDM_ECO_DATA_SEGMENT) * $dbu}]
    set long_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
      }
      set length [low_metal_length $net]
      if {$length > $limit} {
        lappend long_nets [list $net $length]
      }
    }
    foreach entry $long_nets {
      lassign $entry net length
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts "eco: long wire [$net getName] has no driver"
        continue
      }
      set inst [$driver getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      lassign [far_pins $inst $loads $segment] near far
      puts [format "eco: %s has %.1f um on M1 to M3, %d of %d loads far" [$net getName] \
        [expr {$length / double($dbu)}] [llength $far] [llength $loads]]
      if {[llength $far]} {
        incr data_repeaters [repeater_chains [$inst getName] $inst $far $segment $data_repeater_cell eco_rep SIGNAL]
      }
    }
    puts "eco: [llength $long_nets] signal nets over $::env(SDM_ECO_LOW_METAL) um on M1 to M3, $data_repeaters repeaters"
    if {$data_repeaters} {
      annotate {after the long wires}
    }
  }
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# The margins keep the repaired pins below the limits once the new wires are
# extracted. The resizer warns that it repairs on estimates (EST-0027).
set repeaters 0
timed repair_design {
  if {$::env(SDM_ECO_REPAIR_DESIGN)} {
    set before_count [llength [$block getInsts]]
    repair_design -slew_margin $::env(SDM_ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    set repeaters [expr {[llength [$block getInsts]] - $before_count}]
    annotate {after slew repair}
  }
}

# ----------------------------------------------------------------------------
# Clock drivers
# ----------------------------------------------------------------------------
# A clock pin whose slew at the slow corner passes SDM_ECO_CLOCK_SLEW gets
# the next larger buffer or gate of its driver's family, or repeaters.
set clock_upsized 0
set clock_repeaters 0
set clock_repeater_cell $::env(SDM_ECO_CLOCK_REPEATER)
proc next_size {master_name} {
  if {![regexp {^(BUF|ICG)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master_name -> family size suffix vt]} {
    return ""
  }
  set sizes [dict get {BUF {2 3 4 5 6f 8 10 12f 16f 24} ICG {1 2 3 4 5}} $family]
  set index [lsearch -exact $sizes $size$suffix]
  foreach next [lrange $sizes [expr {$index + 1}] end] {
    set name ${family}x${next}_$vt
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      return $name
    }
  }
  return ""
}
timed clock_drivers {
  set limit [expr {$::env(SDM_ECO_CLOCK_SLEW) * 1e-12}]
  set buffer_limit [expr {$::env(SDM_ECO_CLOCK_BUFFER_SLEW) * 1e-12}]
  set drivers {}
  # Buffer inputs inside the tree count too, above a limit of their own.
  # On route 6 clkbuf_leaf_22 sat 133 um from its driver with about 300 ps
  # of slew at its input, and its registers came 56 ps after the port
  # registers' mean at FF (u_router.beat_addr[27], limit 55.6 ps). Repeaters
  # on every buffer input over the register limit (repair 8) also split
  # wires of 85 to 110 ps ahead of u_core_reset.sync_stage1 and put it
  # 10 ps over the insertion limit, so only the inputs over
  # SDM_ECO_CLOCK_BUFFER_SLEW, which the tree step's moved leaves give, are
  # taken. The trunk keeps its own buffers.
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    lappend clock_pins [list $pin $limit]
  }
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] ne "CLOCK" || ($rule ne "NULL" && [$rule getName] eq "sdm_trunk")} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
        lappend clock_pins [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $buffer_limit]
      }
    }
  }
  if {$limit > 0} {
    foreach entry $clock_pins {
      lassign $entry pin pin_limit
      set slew [sta::time_ui_sta [get_property $pin slew_max]]
      if {$slew > $pin_limit} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver_name [[$iterm getInst] getName]
            set slow_pins [expr {[dict exists $drivers $driver_name] ? [lindex [dict get $drivers $driver_name] 1] : {}}]
            dict set drivers $driver_name [list [$iterm getInst] [concat $slow_pins [list $pin]]]
          }
        }
        puts [format "eco: clock slew %.1f ps at %s" [expr {$slew * 1e12}] [get_full_name $pin]]
      }
    }
  }
  # A slow pin near its driver gets a larger driver. A slow pin farther than
  # half of SDM_ECO_CLOCK_SEGMENT from it has a long wire, which a larger
  # driver does not shorten: on route 4, wire8292 reached
  # u_core_reset.sync_stage1 147 um away and read 141.6 ps at SS, and after
  # it was made a BUFx24 the routed pin read 170.9 ps at TT. Such pins,
  # those within 20 um of each other together, get a chain of repeaters
  # evenly spaced from the driver, no wire longer than one segment.
  set dbu [$block getDbUnitsPerMicron]
  set segment [expr {$::env(SDM_ECO_CLOCK_SEGMENT) * $dbu}]
  dict for {name entry} $drivers {
    lassign $entry inst pins
    lassign [far_pins $inst $pins $segment] near far
    if {[llength $near]} {
      set larger [next_size [[$inst getMaster] getName]]
      if {$larger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        puts "eco: clock driver $name now $larger for [llength $near] pins near it"
        incr clock_upsized
      } else {
        puts "eco: clock driver $name has no larger size for [llength $near] pins near it"
      }
    }
    if {[llength $far]} {
      incr clock_repeaters [repeater_chains $name $inst $far $segment $clock_repeater_cell eco_clkrep CLOCK]
    }
  }
  if {$clock_upsized || $clock_repeaters} {
    annotate {after the clock drivers}
  }
}

# ----------------------------------------------------------------------------
# Buffers made in the database
# ----------------------------------------------------------------------------
# On the repaired database the resizer refused every buffer (EST-0104, the
# second repair of route 9, which has no resizer repair before its own
# edits), so those edits make their buffers in the database. db_buffer puts
# a cell of master_name at the location (dbu) of the cell at_inst, fed from
# input_net, and moves load_iterm onto its output, a new net of sig_type. The
# placer legalizes it with the other new cells later. Returns the new cell.
proc db_buffer {master_name prefix net_prefix sig_type input_net load_iterm at_inst} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst $prefix$index] ne "NULL" || [$block findNet $net_prefix$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $prefix$index]
  set net [odb::dbNet_create $block $net_prefix$index]
  $net setSigType $sig_type
  lassign [$at_inst getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  $load_iterm disconnect
  $load_iterm connect $net
  [$inst findITerm Y] connect $net
  return $inst
}

# ----------------------------------------------------------------------------
# Setup margin
# ----------------------------------------------------------------------------
# A margin of 5 ps (setup) and the hold margin cover the difference between
# the estimates on the new nets and their extraction after routing. The
# tile's first version also split long reset nets with a repeater halfway,
# which made its path 7 ps slower after routing on route 6 (the two halves
# took 38.4 and 31.2 ps where the whole net took 62.5 ps), so it is gone.
set setup_margin 5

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
  foreach name $::env(SDM_ECO_OWN_CLOCK_PINS) {
    set clock_pin [get_pins -quiet $name]
    if {![llength $clock_pin]} {
      error "eco: no clock pin $name (SDM_ECO_OWN_CLOCK_PINS)"
    }
    dict set launches [get_full_name $clock_pin] $clock_pin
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
    # The buffer is made in the database (db_buffer above) beside the leaf,
    # fed from the leaf's input net, and the pin moves onto its output.
    set inst [db_buffer $clock_buffer_cell eco_clkbuf_ eco_clknet_ CLOCK [[$leaf findITerm A] getNet] $iterm $leaf]
    puts "eco: $name clocked by [$inst getName] beside [$leaf getName]"
    incr own_clock_buffers
  }
  annotate {after the own clock buffers}
}

# ----------------------------------------------------------------------------
# Clock offset between the levels
# ----------------------------------------------------------------------------
# The top's registers are to arrive within 10 ps of the mean arrival at the
# tiles' port registers at every corner. The tiles' path holds the trunk's
# wire, whose delay hardly changes with the corner, and the top's a chain of
# buffers, so extracted after routing the offset falls by 12 to 15 ps from
# SS to FF (route 6: +0.8 ps at SS, -14.6 ps at FF before repair), where the
# tree step balanced at SS alone. A cell in front of the top's branch root
# delays the top's registers more at SS than at FF and can centre the two
# corners on zero. Trial edits outside the resizer stop its later repairs
# (EST-0104), so eco_offset.tcl measures each cell of SDM_ECO_OFFSET_CELLS
# in sessions of their own, one for each corner (with both corners loaded
# the timer reads resistive clock nets too fast at FF). This session
# chooses the cell that makes the larger of the two corners' offsets
# smallest, if it betters the tree as built by 0.5 ps, and inserts it with
# the resizer before the timing repair, which then repairs hold on the new
# arrivals. Its own figures below have both corners loaded.
source $flow_dir/level_offset.tcl
foreach file $::env(TILE_LATENCY_FILES) {
  source $file
}
set offset_cells 0
set moved_cells {}
timed clock_offset {
  set tile_pins [tile_clock_pins]
  set offsets [level_offsets $tile_pins]
  puts [format "eco: clock offset before the repair's cell %+.1f ps (slow) %+.1f ps (fast), both corners loaded" \
    [dict get $offsets slow] [dict get $offsets fast]]

  # Root shift
  # A cell moves SS about twice as far as FF, while the wire that a moved
  # root adds on both its nets delays both corners alike (runs/cluster_root_shift.rst).
  # The root is legalized at once, and its nets are marked changed so that
  # they get estimates, the fast-corner check and new wires.
  if {$::env(SDM_ECO_OFFSET_SHIFT) != 0} {
    if {[llength $::env(SDM_ECO_OFFSET_CELLS)]} {
      error "eco: SDM_ECO_OFFSET_SHIFT and SDM_ECO_OFFSET_CELLS exclude each other"
    }
    set root [$block findInst $::env(SDM_ECO_OFFSET_ROOT)]
    if {$root eq "NULL"} {
      error "eco: no branch root $::env(SDM_ECO_OFFSET_ROOT)"
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$root getLocation] x y
    $root setPlacementStatus PLACED
    $root setLocation [expr {$x + round($::env(SDM_ECO_OFFSET_SHIFT) * $dbu)}] $y
    set locked [lock_placed [dict create $root 1]]
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    lassign [$root getLocation] moved_x moved_y
    dict set moved_cells $root 1
    foreach iterm [$root getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set connections [$net getName] moved
      }
    }
    annotate {after the root shift}
    set offsets [level_offsets $tile_pins]
    puts [format "eco: %s moved from %.2f to %.2f um, clock offset %+.1f ps (slow) %+.1f ps (fast), both corners loaded" \
      $::env(SDM_ECO_OFFSET_ROOT) [expr {double($x) / $dbu}] [expr {double($moved_x) / $dbu}] \
      [dict get $offsets slow] [dict get $offsets fast]]
  }
  if {[llength $::env(SDM_ECO_OFFSET_CELLS)]} {
    set ::offset_trials [dict create]
    set saved_corners $::env(CORNERS)
    foreach corner {slow fast} {
      set choice_file $::env(OBJECTS_DIR)/5_4_eco_offset_$corner.tcl
      file delete -force $choice_file
      set ::env(ECO_SPEF) $before_spef
      set ::env(ECO_OFFSET_CHOICE) $choice_file
      set ::env(CORNERS) $corner
      set failed [catch {
        exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
          $flow_dir/eco_offset.tcl >@ stdout 2>@ stderr
      } message]
      set ::env(CORNERS) $saved_corners
      if {$failed} {
        error "eco: the offset trial at the $corner corner failed: $message"
      }
      if {![file exists $choice_file]} {
        error "eco: the offset trial wrote no $choice_file"
      }
      source $choice_file
    }
    set offset_cell ""
    foreach cell [concat none $::env(SDM_ECO_OFFSET_CELLS)] {
      foreach corner {slow fast} {
        if {![dict exists $::offset_trials $cell $corner]} {
          error "eco: the offset trial gave no $corner-corner figure for $cell"
        }
      }
      set trial [dict get $::offset_trials $cell]
      set cost [offset_cost $trial]
      puts [format "eco: offset trial %-22s %+.1f ps (slow) %+.1f ps (fast)" $cell \
        [dict get $trial slow] [dict get $trial fast]]
      if {$cell eq "none"} {
        set best_cost [expr {$cost - 0.5}]
      } elseif {$cost < $best_cost} {
        set best_cost $cost
        set offset_cell $cell
      }
    }
    puts "eco: offset cell chosen: [expr {$offset_cell eq {} ? {none} : $offset_cell}]"
    if {$offset_cell ne ""} {
      set root [$block findInst $::env(SDM_ECO_OFFSET_ROOT)]
      set dbu [$block getDbUnitsPerMicron]
      lassign [$root getLocation] x y
      insert_buffer -buffer_cell $offset_cell -load_pins [get_pins $::env(SDM_ECO_OFFSET_ROOT)/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_offset_ -net_name eco_offset_net_
      [[$root findITerm A] getNet] setSigType CLOCK
      incr offset_cells
      annotate {after the offset cell}
      set offsets [level_offsets $tile_pins]
      puts [format "eco: clock offset with %s before %s %+.1f ps (slow) %+.1f ps (fast)" \
        $offset_cell $::env(SDM_ECO_OFFSET_ROOT) [dict get $offsets slow] [dict get $offsets fast]]
    }
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Threshold-voltage swaps keep every wire, so they come before the
# resizer's repair, which then sees the faster paths.
source $flow_dir/vt_swap.tcl
set vt_swapped {}
timed vt_swap {
  if {$::env(SDM_ECO_VT_MARGIN) > 0} {
    set vt_swapped [vt_swap_setup slow $::env(SDM_ECO_VT_MARGIN) $::env(SDM_ECO_VT_HOLD_GUARD) 4]
  }
}
puts "eco: [dict size $vt_swapped] cells swapped to SLVT"

timed repair_setup {
  if {$::env(SDM_ECO_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  }
}
# The own clock buffers are edits outside the resizer, which leave its
# parasitics marked invalid, and the hold repair then stops with EST-0104
# unless they are estimated again.
# The buffer limit (RSZ-0060) ends this repair with a message, and the
# endpoints left go to the fast-corner stage below, which judges them alone.
set hold_stopped 0
timed repair_hold {
  annotate {before hold repair}
  if {$::env(SDM_ECO_REPAIR_TIMING) && [catch {repair_timing -hold -hold_margin $::env(SDM_ECO_HOLD_MARGIN) -max_passes 20 \
                -max_buffer_percent 1 -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
      error $message
    }
    puts "eco: hold repair stopped at the buffer limit: $message"
    set hold_stopped 1
  }
}

# Endpoints that the resizer left below SDM_ECO_HOLD_FLOOR ps get a delay
# buffer at the pin, unless their setup slack is under 50 ps. On route 6 the
# resizer left g_link[2].u_stage.rsp_data[31]/SI at +1.3 ps at FF on the
# estimates (RSZ-0064, the endpoint unchanged over 150 of its moves), and
# one delay buffer (repair 8) took it to +6.2 ps there, of which routing
# took 6.8 ps (-0.5 ps at sign-off). Hold at the fast corner is judged in a
# session of that corner alone (fast_hold.tcl), since with both corners
# loaded the timer reads resistive clock nets too fast at FF (on the tile,
# 17.7 ps for a branch that sign-off times at 43.0 ps), in up to
# SDM_ECO_HOLD_PASSES passes. The changed nets' parasitics are placement
# estimates there; the routed wires are left to the extraction after
# routing.
source $flow_dir/fast_hold.tcl
set hold_cell $::env(HOLD_BUF_CELL)

# Buffer in front of one load pin, made in the database (db_buffer), with
# the arguments that fast_hold.tcl gives insert_buffer
proc db_insert_buffer {args} {
  set options [dict create {*}$args]
  set pin [sta::sta_to_db_pin [dict get $options -load_pins]]
  db_buffer [dict get $options -buffer_cell] [dict get $options -buffer_name] [dict get $options -net_name] \
    SIGNAL [$pin getNet] $pin [$pin getInst]
}

# Without the resizer's repair before it, the delay buffers are made in the
# database too.
set delay_buffers 0
timed delay_buffers {
  if {!$::env(SDM_ECO_REPAIR_TIMING)} {
    rename ::insert_buffer ::resizer_insert_buffer
    interp alias {} ::insert_buffer {} ::db_insert_buffer
  }
  set delay_buffers [fast_hold_buffers $::env(SDM_ECO_HOLD_FLOOR) $::env(SDM_ECO_HOLD_PASSES) \
    $before_spef $::env(SDM_ECO_SDC) $hold_cell]
  if {!$::env(SDM_ECO_REPAIR_TIMING)} {
    interp alias {} ::insert_buffer {}
    rename ::resizer_insert_buffer ::insert_buffer
  }
}
report_eco_timing repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every cell that the repair did not add or resize is locked, so the placer
# moves only the new and resized ones into the gaps left by the fillers.
# A cell that only changed its threshold voltage keeps its place and wires.
set changed $moved_cells
set added 0
set resized 0
set vt_kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict set changed $inst 1
    incr added
  } elseif {[dict exists $vt_swapped $name] && [dict get $vt_swapped $name] eq $master_name} {
    incr vt_kept
  } elseif {[dict get $masters $name] ne $master_name} {
    dict set changed $inst 1
    incr resized
  }
}
puts "eco: $added cells added ($port_buffers port buffers, $data_repeaters on long wires, $repeaters by slew repair,\
  $clock_repeaters clock repeaters, $own_clock_buffers own clock buffers, $offset_cells offset cells,\
  $delay_buffers delay buffers, [expr {$added - $port_buffers - $data_repeaters - $repeaters - $clock_repeaters\
  - $own_clock_buffers - $offset_cells - $delay_buffers}] by timing repair),\
  $resized resized ($clock_upsized clock drivers), $vt_kept swapped to SLVT in place"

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

# Nets with wiring on M1 to M3 inside the boxes, of those whose pins come
# within 2 um of them
proc nets_across {boxes skip} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set box [net_box $net]
    if {$wire eq "NULL" || ![llength $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {![boxes_hit $boxes [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]} {
      continue
    }
    if {[wire_crosses $wire $boxes {M1 M2 M3}]} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# With SDM_ECO_FULL_REROUTE set, every signal net is routed again on its
# guides. On the cluster's route 2 the router's first pass over 1,371
# changed and neighbouring nets left 12,938 markers (against 223 on the
# tile), spread over M2 to M6. A clock net that the repair did not change
# keeps its wires, so that the clock arrivals on which hold was repaired
# stay as extracted wherever the repair left the tree alone.
set neighbours 0
timed neighbour_nets {
  if {$::env(SDM_ECO_FULL_REROUTE)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        dict set dirty [$net getName] $net
        incr neighbours
      }
    }
    # The trunk nets are routed again too, with their spacing rule, so that
    # the signal wires routed again keep their distance from them. Left
    # alone, they lost the rule while the router ran (see below), and on
    # route 6 the signal wires packed beside them spread the tile clock pins
    # from 21.2 to 48.9 ps at SS; routed again to the rule in a trial, 18.2.
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$rule getName] eq "sdm_trunk" && [$net getWire] ne "NULL"} {
        dict set dirty [$net getName] $net
        incr neighbours
      }
    }
  } else {
    set near_nets [nets_across $near_boxes $dirty]
    set neighbours [dict size $near_nets]
    set dirty [dict merge $dirty $near_nets]
  }
}

# Removes the wiring of each net of a dict of name and net
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires $dirty
puts "eco: [dict size $dirty] nets to route ($changed_nets changed, $neighbours [expr {$::env(SDM_ECO_FULL_REROUTE) ? {routed again in full} : {beside the changed cells}}])"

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
# The router can stop with DRT-1231 on a pin that has lost every access
# point, on a net that was not touched (the cluster's route 2: a scan enable
# beside the new cells). The wires of that cell's nets and of the nets
# across it are removed, and the router runs again, three times at most.
set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
proc pins_without_access {log_file} {
  set pins {}
  if {[file readable $log_file]} {
    set handle [open $log_file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        dict set pins $pin 1
      }
    }
    close $handle
  }
  return [dict keys $pins]
}

set access_reroutes 0
timed detailed_route {
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$route_args} message]} {
      break
    }
    set pins [pins_without_access $route_log]
    if {![string match *DRT-1231* $message] || $attempt >= 3 || ![llength $pins]} {
      error "eco: detailed route stopped: $message"
    }
    set boxes {}
    set freed {}
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no cell for pin $pin in the router's log"
      }
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set freed [$net getName] $net
        }
      }
    }
    set freed [dict merge $freed [nets_across $boxes {}]]
    destroy_wires $freed
    incr access_reroutes [dict size $freed]
    puts "eco: router stopped on [llength $pins] pins without access, [dict size $freed] more nets to route"
  }
}

# Markers left by the router
# A repair of route 7 with a fast-corner floor of 16 ps (487 delay buffers)
# still held 5 markers after 33 passes, and the router does not move a net
# that keeps its wires in its first passes. The nets that a marker names,
# and those with wiring on M1 to M3 within reach of it, therefore lose
# their wires, and the router runs again on them, twice at most. A marker
# that names no net found in the database fails the stage.
proc marker_boxes_and_nets {report dbu reach_x reach_y} {
  set block [ord::get_db_block]
  set boxes {}
  set nets {}
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach chunk [lrange [split [string map [list "violation type" "\x01"] $text] "\x01"] 1 end] {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} \
            $chunk -> x0 y0 x1 y1]} {
      error "eco: no box in the router marker: [string trim $chunk]"
    }
    lappend boxes [list [expr {round($x0 * $dbu) - $reach_x}] [expr {round($y0 * $dbu) - $reach_y}] \
      [expr {round($x1 * $dbu) + $reach_x}] [expr {round($y1 * $dbu) + $reach_y}]]
    foreach {- name} [regexp -all -inline {net:(\S+)} $chunk] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: router marker names net $name, which the database does not hold"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $boxes $nets]
}

set marker_reroutes 0
timed marker_reroute {
  for {set round 1} {$round <= 2} {incr round} {
    if {![file exists $drc_report]} {
      break
    }
    set handle [open $drc_report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    if {$count == 0} {
      break
    }
    lassign [marker_boxes_and_nets $drc_report [$block getDbUnitsPerMicron] $reach_x $reach_y] boxes freed
    set freed [dict merge $freed [nets_across $boxes {}]]
    destroy_wires $freed
    incr marker_reroutes [dict size $freed]
    puts "eco: $count router markers, round $round: [dict size $freed] nets routed again"
    file delete -force {*}[glob -nocomplain $drc_report*]
    if {[catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$route_args} message]} {
      error "eco: detailed route stopped in marker round $round: $message"
    }
  }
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
puts "eco: slew and capacitance limits on the routed result"
report_check_types -max_slew -max_capacitance -violators

puts "eco: step times"
foreach {name seconds} $step_times {
  puts [format "eco:   %-22s %5d s" $name $seconds]
}
