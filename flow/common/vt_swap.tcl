# ============================================================================
# vt_swap.tcl : threshold-voltage swaps on setup paths of a routed level
# ============================================================================
# Sourced by a repair stage (eco.tcl). A cell of the kit's RVT or LVT set
# has an SLVT twin with the same outline and pins (the layouts differ only on
# the threshold implant layers), so a swap needs neither placement nor new
# wires. Each round takes every endpoint under the margin at the slow corner
# and swaps the combinational cells on its worst path, except those through
# which hold slack, at either corner of the session, is under the guard:
# an SLVT cell is faster at the fast corner too.

# SLVT twin of a master, or "" where the kit has none or the cell is
# already SLVT
proc vt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem vt]} {
    return ""
  }
  set twin ${stem}SL
  set master [[ord::get_db] findMaster $master_name]
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL"} {
    return ""
  }
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    error "vt_swap: $twin has another outline than $master_name"
  }
  return $twin
}

# vt_swap_setup scene margin guard rounds -> dict of instance name (as the
# database spells it) and new master, for each swapped cell
proc vt_swap_setup {scene margin guard rounds} {
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin]
    set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
    # The paths are read out first: a hold query updates the timing and
    # frees them.
    set path_pins {}
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && ![sta::is_clock $pin] && [sta::pin_direction $pin] eq "output"} {
          lappend path_pins $pin
        }
      }
    }
    set endpoints [llength $ends]
    unset ends
    set chosen {}
    set objects {}
    set held 0
    foreach pin $path_pins {
      set inst [$pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set twin [vt_twin [$master getName]]
      set name [$db_inst getName]
      if {$twin eq "" || [dict exists $chosen $name]} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {[string is double -strict $hold] && $hold < $guard} {
        incr held
        continue
      }
      dict set chosen $name $twin
      dict set objects $name $inst
    }
    puts [format "eco: Vt swap round %d: %d endpoints under %s ps at %s (worst %+.1f ps), %d cells to SLVT,\
      %d left for hold under %s ps" $round $endpoints $margin $scene $worst [dict size $chosen] $held $guard]
    if {![dict size $chosen]} {
      break
    }
    dict for {name twin} $chosen {
      replace_cell [dict get $objects $name] $twin
    }
    set swapped [dict merge $swapped $chosen]
  }
  return $swapped
}
