# ============================================================================
# clock_leaves.tcl : late and early clock leaves brought to the mean
# ============================================================================

source [file join [file dirname [info script]] sram_clocks.tcl]

proc ::clock_buffer {name master_name x y input} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_buffer: no cell $master_name"
  }
  return [placed_buffer $master clkbuf_$name clknet_$name [expr {round($x - [$master getWidth] / 2)}] \
    [expr {round($y)}] $input]
}

# Clock input pin of a group's cell
proc ::group_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  foreach input $inputs {
    if {[llength $inputs] == 1 || [[$input getMTerm] getName] eq "CLK"} {
      return $input
    }
  }
  error "group_input: [$inst getName] has no clock input"
}

# Register arrivals (s, slow corner) grouped by the cell that joins them to
# the ungated tree: the leaf buffer, or the clock gate above a gated tree.
# With subtrees, a group whose parent buffer drives more than one load and
# has only late groups below it (at least late s after the mean) joins the
# parent's group, and so on up the tree.
proc ::late_groups {clock {subtrees 0} {late 0}} {
  set ungated [ungated_clock_nets $clock]
  set groups  {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[catch {group_input $driver} input]} {
        break
      }
      if {[dict exists $ungated [[$input getNet] getName]]} {
        dict lappend groups [$driver getName] [dict get $corners slow]
        break
      }
      set net [$input getNet]
    }
  }
  if {!$subtrees} {
    return $groups
  }

  set block [ord::get_db_block]
  set mean  [group_mean [concat {*}[dict values $groups]]]
  set parents {}
  set below   {}
  dict for {name times} $groups {
    set cell [$block findInst $name]
    while {1} {
      set driver [clock_driver [[group_input $cell] getNet]]
      if {$driver eq "" || ![dict exists $ungated [[[group_input $driver] getNet] getName]]} {
        break
      }
      dict set parents [$cell getName] [$driver getName]
      dict lappend below [$driver getName] $name
      set cell $driver
    }
  }
  set merged {}
  dict for {name times} $groups {
    set top $name
    while {[dict exists $parents $top]} {
      set parent [dict get $parents $top]
      set output [[$block findInst $parent] findITerm Y]
      if {$output eq "NULL" || [llength [[$output getNet] getITerms]] < 3} {
        break
      }
      set late_below 1
      foreach group [dict get $below $parent] {
        if {[group_mean [dict get $groups $group]] - $mean < $late} {
          set late_below 0
        }
      }
      if {!$late_below} {
        break
      }
      set top $parent
    }
    dict lappend merged $top {*}$times
  }
  return $merged
}

# Cell that drives a net, or an empty string
proc ::clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock nets driven from the given cell through buffers, inverters and
# clock gates
proc ::fanout_nets {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [dict exists $found [[$iterm getNet] getName]]} {
        continue
      }
      dict set found [[$iterm getNet] getName] 1
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$load getInst] getMaster] getName]]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return $found
}

# Tap points off the moved cells' own trees and off the nets named in skip
proc ::late_taps {clock cells skip} {
  set fanout {}
  foreach inst $cells {
    set fanout [dict merge $fanout [fanout_nets $inst]]
  }
  sta::worst_slack_cmd max
  return [lmap tap [clock_taps $clock slow] {
    set name [[lindex $tap 0] getName]
    set skipped [dict exists $fanout $name]
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    expr {$skipped ? [continue] : $tap}
  }]
}

proc ::group_mean {times} {
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------
# Clock gates and leaf buffers whose registers arrive on average at least
# late ps after the mean at the slow corner take their clock from an ungated
# tree net of an earlier arrival nearby, picked by clock_taps and
# nearest_tap as for the SRAMs. A second pass measures each moved group and
# moves it again when it is still more than 8 ps off. Nets that match a
# pattern in skip are no taps, and a buffer left without load is removed.
# With subtrees, late groups move together under their common buffer (see
# late_groups), and rounds repeats the whole step on the new tree. A tap
# then counts wire ps for each um of wire to it, and takes one move a pass.
proc ::move_late_leaves {clock late skip {subtrees 0} {rounds 1} {wire 0}} {
  set block    [ord::get_db_block]
  set late_cut [expr {$late * 1e-12}]
  for {set round 0} {$round < $rounds} {incr round} {
    set groups [late_groups $clock $subtrees $late_cut]
    set mean   [group_mean [concat {*}[dict values $groups]]]
    set moved  {}
    set late_list {}
    dict for {name times} $groups {
      set excess [expr {[group_mean $times] - $mean}]
      if {$excess >= $late_cut} {
        lappend late_list [list $name $excess]
      }
    }
    if {$subtrees} {
      set late_list [lsort -real -decreasing -index 1 $late_list]
    }
    foreach entry $late_list {
      dict set moved [lindex $entry 0] [list [lindex $entry 1]]
    }

    # First pass
    set used   {}
    set origin {}
    set spread [group_spread $groups]
    set cells  [lmap name [dict keys $moved] { $block findInst $name }]
    set taps   [expr {[llength $cells] ? [late_taps $clock $cells $skip] : {}}]
    dict for {name entry} $moved {
      set input [group_input [$block findInst $name]]
      lassign [$input getAvgXY] found x y
      set pin [get_pins $name/[[$input getMTerm] getName]]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock slow]
      set excess [lindex $entry 0]
      lassign [nearest_tap [free_taps $taps $used $input] [expr {$arrival - $excess}] $x $y 0.3 $wire] \
        net tap_arrival distance
      dict set origin $name [$input getNet]
      $input disconnect
      $input connect $net
      dict set moved $name [list $excess $tap_arrival $distance]
      if {$subtrees} {
        dict set used $net 1
      }
    }
    estimate_parasitics -placement

    # Second pass
    set used   {}
    set groups [late_groups $clock]
    set mean   [group_mean [concat {*}[dict values $groups]]]
    set taps   [expr {[llength $cells] ? [late_taps $clock $cells $skip] : {}}]
    dict for {name entry} $moved {
      lassign $entry excess tap_arrival distance
      set error [expr {[group_mean [cell_times $groups $name $subtrees]] - $mean}]
      set input [group_input [$block findInst $name]]
      if {abs($error) > 8e-12} {
        lassign [$input getAvgXY] found x y
        lassign [nearest_tap [free_taps $taps $used $input] [expr {$tap_arrival - 0.7 * $error}] $x $y 0.6 $wire] \
          net tap_arrival distance
        $input disconnect
        $input connect $net
        if {$subtrees} {
          dict set used $net 1
        }
      }
      puts [format "clock_leaves: late %s %+.1f ps, now from %s, tap at %.1f ps, %.1f um away, first error %+.1f ps" \
        $name [expr {$excess * 1e12}] [[$input getNet] getName] [expr {$tap_arrival * 1e12}] $distance [expr {$error * 1e12}]]
    }
    puts "clock_leaves: [dict size $moved] late leaves or gates moved to earlier taps"

    # Rounds after the first are undone when they widen the spread
    if {$round > 0} {
      estimate_parasitics -placement
      set after [group_spread [late_groups $clock]]
      if {$after > $spread} {
        dict for {name net} $origin {
          set input [group_input [$block findInst $name]]
          $input disconnect
          $input connect $net
        }
        estimate_parasitics -placement
        puts [format "clock_leaves: round %d undone, spread %.1f ps against %.1f ps" [expr {$round + 1}] \
          [expr {$after * 1e12}] [expr {$spread * 1e12}]]
        break
      }
    }
  }

  # Buffers left without load
  set removed 1
  set unloaded 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" \
              && [llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
          set net [$iterm getNet]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
          incr unloaded
          break
        }
      }
    }
  }
  estimate_parasitics -placement
  puts "clock_leaves: $unloaded unloaded buffers removed"
}

proc ::group_spread {groups} {
  set times [concat {*}[dict values $groups]]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Taps on nets that took no moved cell in this pass, and the net that the
# given input is on
proc ::free_taps {taps used input} {
  if {![dict size $used]} {
    return $taps
  }
  return [lmap tap $taps {
    set net [lindex $tap 0]
    expr {[dict exists $used $net] && $net ne [$input getNet] ? [continue] : $tap}
  }]
}

# Register arrivals of a moved cell: its own group, or with subtrees every
# group below it
proc ::cell_times {groups name subtrees} {
  if {!$subtrees} {
    return [dict get $groups $name]
  }
  set nets [fanout_nets [[ord::get_db_block] findInst $name]]
  set times {}
  dict for {group values} $groups {
    set input [group_input [[ord::get_db_block] findInst $group]]
    if {$group eq $name || [dict exists $nets [[$input getNet] getName]]} {
      lappend times {*}$values
    }
  }
  return $times
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# The tree builder balances the gated branches against the free ones
# coarsely. Each leaf net whose registers arrive on average at least early
# ps ahead of the mean at the slow corner gets a delay buffer in front of
# its driver, which lifts the early side of the spread. Three rounds at
# most.
proc ::delay_early_leaves {clock early buffer} {
  set block             [ord::get_db_block]
  set delayed           0
  set delayed_registers 0
  for {set round 0} {$round < 3} {incr round} {
    set leaves {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaves [[$iterm getNet] getName] [dict get $corners slow]
    }
    set mean [group_mean [concat {*}[dict values $leaves]]]
    set round_start $delayed
    dict for {net_name times} $leaves {
      if {($mean - [group_mean $times]) * 1e12 < $early} {
        continue
      }
      set driver ""
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      foreach input $inputs {
        if {[llength $inputs] == 1 || [[$input getMTerm] getName] eq "CLK"} {
          lassign [$driver getLocation] x y
          set output [clock_buffer leaf_delay_$delayed $buffer $x $y [$input getNet]]
          $input disconnect
          $input connect $output
          incr delayed
          incr delayed_registers [llength $times]
        }
      }
    }
    estimate_parasitics -placement
    if {$delayed == $round_start} {
      break
    }
  }
  puts "clock_leaves: $delayed leaf delay buffers for $delayed_registers register clock pins"
}
