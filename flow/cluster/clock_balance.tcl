# ============================================================================
# clock_balance.tcl : top registers delayed to the tiles' port registers
# ============================================================================
# Sourced by post_cts.tcl after the trunk. The tile latency files
# (TILE_LATENCY_FILES, written by tile_latency.tcl) give the tile's own
# arrival at its port registers for each corner.

foreach file $::env(TILE_LATENCY_FILES) {
  source $file
}

# Mean arrival (s) of the top's own registers of a clock at each corner
proc ::top_register_means {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  return [dict map {corner values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

# Arrival (s) at each tile's clock pin, by tile and corner
proc ::tile_pin_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach entry $::tile_clock_pins {
    lassign $entry inst_name pin_name
    set vertex [lindex [[get_pins $inst_name/$pin_name] vertices] 0]
    dict set arrivals $inst_name [dict get [::clock_arrival::at_vertex $vertex rise] clk_core]
  }
  return $arrivals
}

# Mean arrival (s) at the tiles' port registers: the tile pin plus the
# tile's own latency to them
proc ::tile_port_means {} {
  set sums {}
  set arrivals [tile_pin_arrivals]
  dict for {tile corners} $arrivals {
    dict for {corner time} $corners {
      if {![info exists ::tile_latency($corner,port,mean)]} {
        error "tile_port_means: no tile latency for the $corner corner"
      }
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time + $::tile_latency($corner,port,mean) * 1e-12}]
    }
  }
  return [dict map {corner sum} $sums { expr {$sum / [dict size $arrivals]} }]
}

# Mean arrival (s) at the outputs of the instances that the given pins
# belong to, by corner
proc ::output_arrivals {iterms} {
  sta::worst_slack_cmd max
  set sums {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
      }
    }
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core] {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
  }
  return [dict map {corner sum} $sums { expr {$sum / [llength $iterms]} }]
}

# Trunk wires
# The trunk runs on M4 in the sparse south strip. Extracted on route 2, its
# nets had the M5 resistance of the clock estimate but only 0.102 fF/um
# against 0.172, and the estimate put the tile pins 32 ps (SS) and 24 ps (FF)
# late. The trunk and the top's delay leg, which is built like it, are
# therefore estimated with CLOCK_TRUNK_RC, and the top's own tree with M5.
proc ::with_trunk_rc {body} {
  lassign $::env(CLOCK_TRUNK_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
  set result [uplevel 1 $body]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return $result
}

# Top registers' mean less the tiles' port registers' mean (ps), by corner,
# less CLOCK_BALANCE_TARGET. The top's mean is the arrival at the branch
# root's output on the trunk wires, plus the tree below it on M5 wires.
proc ::branch_offsets {clock} {
  estimate_parasitics -placement
  set top  [top_register_means $clock]
  set root [output_arrivals $::branch_pins]
  lassign [with_trunk_rc { list [tile_port_means] [output_arrivals $::branch_pins] }] tiles root_trunk
  set target [expr {$::env(CLOCK_BALANCE_TARGET) * 1e-12}]
  return [dict map {corner time} $tiles {
    expr {([dict get $root_trunk $corner] + [dict get $top $corner] - [dict get $root $corner] - $time - $target) * 1e12}
  }]
}

# ----------------------------------------------------------------------------
# Late and early leaves
# ----------------------------------------------------------------------------
# Clock gates and leaf buffers whose registers arrive on average more than
# CLOCK_LEAF_LATE ps after the top's mean at the slow corner (up to 50 ps
# with this tree) take their clock from an earlier tap nearby, the trunk
# excepted. Leaf nets more than CLOCK_LEAF_EARLY ps ahead of the mean get a
# delay buffer in front of their driver, and the leg below makes up the rest.
source [file join [file dirname [info script]] .. common clock_leaves.tcl]
move_late_leaves clk_core $::env(CLOCK_LEAF_LATE) {clknet_trunk_* clknet_tap_*}
delay_early_leaves clk_core $::env(CLOCK_LEAF_EARLY) $::env(CLOCK_DELAY_BUFFER)

# ----------------------------------------------------------------------------
# Branch root
# ----------------------------------------------------------------------------
# The top's own tree hangs on the pin net beside the trunk root, through the
# builder's root and delay buffers, some of them 100 um away. A branch root
# buffer at the pin takes them over, and the delay leg below then feeds it.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set port       [$block findBTerm clk_core]
set port_net   [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set tree_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_trunk_root"} {
    lappend tree_pins $iterm
  }
}
if {![llength $tree_pins]} {
  error "clock_balance: no tree of the top's registers on clk_core"
}
set chain_y [expr {$port_y + 4 * $dbu}]
set top_root_net [clock_buffer top_root $::env(CLOCK_TRUNK_BUFFER) $port_x $chain_y $port_net]
foreach iterm $tree_pins {
  $iterm disconnect
  $iterm connect $top_root_net
}
set ::branch_pins [list [[$block findInst clkbuf_top_root] findITerm A]]

proc ::delay_stage {index master_name input branch_pins x y} {
  set output [clock_buffer top_delay_$index $master_name $x $y $input]
  foreach iterm $branch_pins {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

set offsets [branch_offsets clk_core]
puts [format "clock_balance: before the leg, top registers %+.1f ps (slow) and %+.1f ps (fast) from the target" \
  [dict get $offsets slow] [dict get $offsets fast]]

# ----------------------------------------------------------------------------
# Delay leg
# ----------------------------------------------------------------------------
# A chain of small buffers at the pin holds cell delay only, which shrinks
# by a third from SS to FF, while the tile path holds the trunk's wire. On
# route 2 no chain length met the offset at both corners (+38.9 ps and
# +5.0 ps flat, 9 stages). The top's delay is therefore a leg built like
# the trunk: a trunk buffer on the trunk root's net some way west along the
# strip, whose wire returns to a trim stage at the pin ahead of the branch
# root. The leg grows in 20 um steps until the slow corner reaches the
# target, and then the last two lengths are tried with each cell of the
# menu as the trim stage. The one with the smaller offset at the worse
# corner is kept, if it beats having no leg.
proc ::chain_cost {offsets} {
  return [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
}

set trunk_root [$block findInst clkbuf_trunk_root]
lassign [$trunk_root getLocation] root_x root_y
set trunk_net ""
foreach iterm [$trunk_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_net [$iterm getNet]
  }
}
set leg_step [expr {20 * $dbu}]
set leg_length 0
set last ""
set leg ""
set offsets_before $offsets
if {[dict get $offsets slow] < 0} {
  set leg_net [clock_buffer top_leg $::env(CLOCK_TRUNK_BUFFER) $root_x $root_y $trunk_net]
  set leg [$block findInst clkbuf_top_leg]
  delay_stage 0 $::env(CLOCK_DELAY_BUFFER) $leg_net $::branch_pins $port_x $chain_y
  set last [$block findInst clkbuf_top_delay_0]
  set lengths {}
  while {$leg_length < 400 * $dbu} {
    incr leg_length $leg_step
    $leg setLocation [expr {$root_x - $leg_length}] $root_y
    set offsets [branch_offsets clk_core]
    lappend lengths $leg_length
    puts [format "clock_balance: leg %.0f um, top registers %+.1f ps (slow) and %+.1f ps (fast) from the target" \
      [expr {double($leg_length) / $dbu}] [dict get $offsets slow] [dict get $offsets fast]]
    if {[dict get $offsets slow] >= 0} {
      break
    }
  }

  set best [list 1e9 $leg_length [[$last getMaster] getName]]
  foreach length [lrange $lengths end-1 end] {
    $leg setLocation [expr {$root_x - $length}] $root_y
    foreach master_name $::env(CLOCK_DELAY_MENU) {
      $last swapMaster [[ord::get_db] findMaster $master_name]
      set cost [chain_cost [branch_offsets clk_core]]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $length $master_name]
      }
    }
  }
  lassign $best cost leg_length master_name
  if {$cost < [chain_cost $offsets_before]} {
    $leg setLocation [expr {$root_x - $leg_length}] $root_y
    $last swapMaster [[ord::get_db] findMaster $master_name]
  } else {
    foreach iterm $::branch_pins {
      $iterm disconnect
      $iterm connect $port_net
    }
    foreach inst [list $last $leg] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set last ""
    set leg_length 0
  }
}
set offsets [branch_offsets clk_core]
puts [format "clock_balance: leg of %.0f um (trim %s), top registers %+.1f ps (slow) and %+.1f ps (fast) from the target" \
  [expr {double($leg_length) / $dbu}] [expr {$last ne "" ? [[$last getMaster] getName] : "none"}] \
  [dict get $offsets slow] [dict get $offsets fast]]

# ----------------------------------------------------------------------------
# Trunk delay
# ----------------------------------------------------------------------------
# When the top's registers come later than the tiles' port registers even
# without a leg, stages grow in front of the trunk root instead, which
# delays the six tiles alike. Each stage takes the best cell of the menu and
# stays only if it brings the worse corner nearer the target.
set trunk_pins [list [[$block findInst clkbuf_trunk_root] findITerm A]]
set trunk_stages 0
set trunk_end $port_net
set trunk_y [expr {$port_y + 8 * $dbu}]
while {[dict get $offsets slow] > 0 && $trunk_stages < 12} {
  set output [clock_buffer trunk_delay_$trunk_stages $::env(CLOCK_DELAY_BUFFER) $port_x $trunk_y $trunk_end]
  foreach iterm $trunk_pins {
    $iterm disconnect
    $iterm connect $output
  }
  set stage [$block findInst clkbuf_trunk_delay_$trunk_stages]
  set best [list 1e9 ""]
  foreach master_name $::env(CLOCK_DELAY_MENU) {
    $stage swapMaster [[ord::get_db] findMaster $master_name]
    set cost [chain_cost [branch_offsets clk_core]]
    if {$cost < [lindex $best 0]} {
      set best [list $cost $master_name]
    }
  }
  if {[lindex $best 0] >= [chain_cost $offsets]} {
    foreach iterm $trunk_pins {
      $iterm disconnect
      $iterm connect $trunk_end
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    break
  }
  $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  set trunk_end $output
  incr trunk_stages
  set offsets [branch_offsets clk_core]
}
set offsets [branch_offsets clk_core]
puts [format "clock_balance: %d trunk delay stages, top registers %+.1f ps (slow) and %+.1f ps (fast) from the target" \
  $trunk_stages [dict get $offsets slow] [dict get $offsets fast]]
