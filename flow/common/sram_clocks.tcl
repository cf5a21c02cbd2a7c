# ============================================================================
# sram_clocks.tcl : SRAM clock pins on the register tree
# ============================================================================

source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Each SRAM gets a buffer of its own beside its clock pin, fed by a second
# buffer at a sink of an ungated tree net, so that neither the tree nor the
# SRAM's 25 fF clock pin sees the long wire between them. The first pass
# picks the sink whose arrival at the slow corner, plus an estimate for the
# two buffers and WIRE ps for each um of wire, comes nearest EARLY ahead of
# the registers' mean, with 0.3 ps charged for each um as well. A second
# pass measures each SRAM against the new mean and moves the tap buffer to
# another sink for the whole error, with the taps measured again.
proc ::clock_taps {clock corner} {
  set block [ord::get_db_block]
  set taps {}
  set port_net [[$block findBTerm $clock] getNet]
  dict for {name net} [ungated_clock_nets $clock] {
    if {$net eq $port_net} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match sram_*buf_* [[$iterm getInst] getName]]} {
        continue
      }
      set sink [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [::clock_arrival::at_vertex [lindex [$sink vertices] 0] rise 1]
      if {[dict exists $arrival $clock $corner]} {
        lassign [$iterm getAvgXY] ok x y
        lappend taps [list $net [dict get $arrival $clock $corner] $x $y]
      }
    }
  }
  if {![llength $taps]} {
    error "clock_taps: no tap point on the $clock tree"
  }
  return $taps
}

proc ::nearest_tap {taps target x y {weight 0.3} {wire 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set cost [expr {abs($arrival + $wire * $distance * 1e-12 - $target) * 1e12 + $weight * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance $tx $ty]
    }
  }
  return [lrange $best 1 end]
}

proc ::sram_clock_offset {clock corner inst_name pin_name mean} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $inst_name/$pin_name] vertices] 0] rise 1]
  return [expr {[dict get $arrival $clock $corner] - $mean}]
}

# Buffer named inst_name at x y (dbu), from the input net to a new clock
# net named net_name
proc ::placed_buffer {master inst_name net_name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $inst_name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

proc ::hang_sram_clocks {clock pins early buffer wire} {
  set block [ord::get_db_block]
  set means [report_clock_latency $clock]
  set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
  set mean [dict get $means $corner]
  set taps [clock_taps $clock $corner]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "hang_sram_clocks: no cell $buffer"
  }

  # First pass
  set index 0
  set placed {}
  foreach entry $pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] ok x y
    lassign [nearest_tap $taps [expr {$mean - $early - 45e-12}] $x $y 0.3 $wire] net arrival distance tap_x tap_y
    set tap_net [placed_buffer $master sram_tapbuf_$index sram_tap_$index $tap_x $tap_y $net]
    set output [placed_buffer $master sram_clkbuf_$index sram_clk_$index [expr {$x - [$master getWidth] - 400}] $y \
      $tap_net]
    $iterm connect $output
    lappend placed [list $inst_name $pin_name [[$block findInst sram_tapbuf_$index] findITerm A] $x $y]
    incr index
  }
  estimate_parasitics -placement

  # Second pass
  sta::worst_slack_cmd max
  set mean [dict get [report_clock_latency $clock] $corner]
  set taps [lmap tap [clock_taps $clock $corner] {
    expr {[string match sram_* [[lindex $tap 0] getName]] ? [continue] : $tap}
  }]
  foreach entry $placed {
    lassign $entry inst_name pin_name input x y
    set error [expr {[sram_clock_offset $clock $corner $inst_name $pin_name $mean] + $early}]
    set inst [$input getInst]
    lassign [$inst getLocation] tap_x tap_y
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDbUnitsPerMicron])}]
    set net [$input getNet]
    set tap_arrival $arrival
    if {abs($error) > 4e-12} {
      lassign [nearest_tap $taps [expr {$arrival + $wire * $distance * 1e-12 - $error}] $x $y 0.3 $wire] \
        net tap_arrival distance tap_x tap_y
      $input disconnect
      $input connect $net
      $inst setLocation $tap_x $tap_y
    }
    puts [format "sram clock: %s/%s through %s from %s, tap at %.1f ps, %.1f um away, first error %+.1f ps" \
      $inst_name $pin_name [$inst getName] [$net getName] [expr {$tap_arrival * 1e12}] $distance \
      [expr {$error * 1e12}]]
  }
  estimate_parasitics -placement
}

# Latency of the registers behind clock gates and of the others, apart
proc ::report_gated_latency {clock} {
  set ungated {}
  dict for {name net} [ungated_clock_nets $clock] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set ungated [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
      }
    }
  }
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups {}
  dict for {pin corners} [dict get $found $clock] {
    set group [expr {[dict exists $ungated $pin] ? "ungated" : "gated"}]
    dict for {corner time} $corners {
      dict lappend groups "$group $corner" $time
    }
  }
  dict for {key values} $groups {
    puts [format "%-14s %5d registers  min %6.1f  mean %6.1f  max %6.1f ps" $key [llength $values] \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  }
}

# Each SRAM clock buffer takes the cell of the menu, ordered from the
# fastest to the slowest, that brings its SRAM nearest early ahead of the
# registers' mean at the slow corner, found by bisection. A swapped cell
# loses the estimates of its nets, so each trial estimates them again.
proc ::sram_buffer_error {inst master clock corner sram mean early} {
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
    }
  }
  sta::arrivals_invalid
  sta::worst_slack_cmd max
  return [expr {[sram_clock_offset $clock $corner [[$sram getInst] getName] [[$sram getMTerm] getName] $mean] + $early}]
}

proc ::trim_sram_clocks {clock early menu} {
  set block [ord::get_db_block]
  set means [report_clock_latency $clock]
  set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
  set mean [dict get $means $corner]
  set masters [lmap name $menu {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "trim_sram_clocks: no cell $name"
    }
    set master
  }]
  foreach inst [$block getInsts] {
    if {![string match sram_clkbuf_* [$inst getName]]} {
      continue
    }
    set sram ""
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set sram $load
      }
    }
    if {$sram eq ""} {
      error "trim_sram_clocks: [$inst getName] drives no SRAM"
    }
    set first [[$inst getMaster] getName]
    set low 0
    set high [expr {[llength $masters] - 1}]
    set errors [dict create]
    foreach index [list $low $high] {
      dict set errors $index [sram_buffer_error $inst [lindex $masters $index] $clock $corner $sram $mean $early]
    }
    if {[dict get $errors $low] < 0 && [dict get $errors $high] > 0} {
      while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        set error [sram_buffer_error $inst [lindex $masters $middle] $clock $corner $sram $mean $early]
        dict set errors $middle $error
        if {$error > 0} {
          set high $middle
        } else {
          set low $middle
        }
      }
    }
    set best $low
    if {abs([dict get $errors $high]) < abs([dict get $errors $low])} {
      set best $high
    }
    $inst swapMaster [lindex $masters $best]
    puts [format "sram clock: %s/%s through %s, %s for %s, error %+.1f ps" [[$sram getInst] getName] \
      [[$sram getMTerm] getName] [$inst getName] [lindex $menu $best] $first \
      [expr {[dict get $errors $best] * 1e12}]]
  }
  estimate_parasitics -placement
}
