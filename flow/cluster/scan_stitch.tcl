# ============================================================================
# scan_stitch.tcl : the cluster's own chains, by clock domain
# ============================================================================
# Sourced after global placement. Chains 48 to 50 take the clk_core flops and
# 51 to 53 the clk_fab flops, so no chain mixes domains. Bits 0 to 47 belong
# to the tiles and are wired in the RTL. Each chain serves one strip of the
# die by x and snakes up and down it.

source [file join [file dirname [info script]] ../common/scan_port_buffer.tcl]

set block [ord::get_db_block]
set chain_bits {clk_core {48 49 50} clk_fab {51 52 53}}

# Returns the clock port behind a clock pin's net, through gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Returns the port buffer in front of a scan output port, if there is one.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return "NULL"
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return $inst
  }
  return "NULL"
}

# Removes a net that nothing reads any longer, with the tie, buffer or
# inverter cone that drove it.
proc remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
        utl::error FLW 924 "scan_stitch: [$driver getName] ($master) still drives the old net of a scan port"
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
set flops {clk_core {} clk_fab {}}
foreach inst [$block getInsts] {
  if {![string match {SDF[HL]x*} [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    utl::error FLW 921 "scan_stitch: [$inst getName] has no clock port behind it"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A strip is about 270 um wide and mostly 23 um tall (the south strip, with
# the channels between the tiles above it). Route 1 ordered each half of a
# strip by y alone, so that neighbours in a chain stood up to 135 um apart:
# 305 pins broke the slew limit at SS, most of them scan inputs. The chain
# now runs west to east through columns 10 um wide, up one column and down
# the next, so each hop stays within a column or two.
set column_width [expr {10 * [$block getDbUnitsPerMicron]}]

# Instances of {x y inst} entries in serpentine order by column
proc serpentine {entries width} {
  set columns {}
  foreach entry $entries {
    dict lappend columns [expr {[lindex $entry 0] / $width}] $entry
  }
  set order {}
  set up 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 1 [dict get $columns $column]]
    if {!$up} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 2]
    }
    set up [expr {!$up}]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage.
set first_stage_pattern {*stage1*}

dict for {clock bits} $chain_bits {
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set count [llength $members]
  set chain_count [llength $bits]
  if {$count < $chain_count} {
    utl::error FLW 922 "scan_stitch: $count $clock flops for $chain_count chains"
  }

  for {set c 0} {$c < $chain_count} {incr c} {
    set strip [lrange $members [expr {$c * $count / $chain_count}] [expr {($c + 1) * $count / $chain_count - 1}]]
    set order [serpentine $strip $column_width]
    if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set bit [lindex $bits $c]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$bit"]
      [$block findBTerm "scan_in\[$bit\]"] connect $previous
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the port low. Its tie cell must go with the old net, because
    # write_verilog prints a net named scan_out[n] as the port bit itself, and
    # the leftover tie would then short the chain's tail.
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    set buffer [port_buffer $out_term]
    if {$buffer ne "NULL"} {
      set buffer_input [$buffer findITerm A]
      set old_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $previous
      remove_dead $old_net
    } else {
      set old_net [$out_term getNet]
      $out_term disconnect
      remove_dead $old_net
      scan_port_buffer $block $out_term $previous $bit
    }
    set stray [$block findNet "scan_out\[$bit\]"]
    if {$stray ne "NULL" && $stray ne [$out_term getNet]} {
      utl::error FLW 925 "scan_stitch: net scan_out\[$bit\] is left beside the port"
    }

    utl::info FLW 923 "scan_stitch: chain $bit ($clock) has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
