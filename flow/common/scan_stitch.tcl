# ============================================================================
# scan_stitch.tcl : order the scan chains by placed location
# ============================================================================
# Run after global placement. The scan flops are cut into one group per
# scan_in bit by x, so chain c serves the c-th vertical strip of the block.
# Each chain climbs the west half of its strip and comes down the east half,
# so it starts and ends near the south edge, where the scan ports are.

source [file join [file dirname [info script]] scan_port_buffer.tcl]

set block [ord::get_db_block]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 911 "scan_stitch: the design has no scan_in port"
}

# A chain must not end on a synchronizer's first stage.
set first_stage_pattern {*sync*stage1*}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match {SDF[HL]x*} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $x $y $inst]
  }
}
set flop_count [llength $scan_flops]
if {$flop_count < $chain_count} {
  utl::error FLW 912 "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# strips of equal flop count
set by_x [lsort -integer -index 0 $scan_flops]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $flop_count / $chain_count}]
  set last  [expr {($c + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 2]
  }
  if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# Returns the net behind a scan output port, skipping a port buffer.
proc scan_port_source {block bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
        return [list $inst [[$inst findITerm A] getNet]]
      }
      return [list "NULL" $net]
    }
  }
  return [list "NULL" $net]
}

# Removes the drivers of a net that nothing reads any longer.
proc scan_remove_dead {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

for {set c 0} {$c < $chain_count} {incr c} {
  set order [lindex $chains $c]

  set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The tail drives scan_out through the port buffer, made here if the
  # port has none.
  set out_term [$block findBTerm "scan_out\[$c\]"]
  lassign [scan_port_source $block $out_term] port_buffer old_net
  if {$port_buffer ne "NULL"} {
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    scan_remove_dead $block $old_net
  } else {
    $out_term disconnect
    scan_remove_dead $block $old_net
    scan_port_buffer $block $out_term $previous $c
  }

  utl::info FLW 913 "scan_stitch: chain $c has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
