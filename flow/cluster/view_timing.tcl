# ============================================================================
# view_timing.tcl : derated arcs for the tile's timing views
# ============================================================================
# Sourced by tile_abstract.tcl after write_timing_model, in the same session.
#
# write_timing_model sets the session's derates aside while it measures, and
# it keeps only the latest arrival of each clocked output. The cluster then
# reads the tile's checks without any derate (timing checks are not derated
# there) and its clock-to-output arcs from the latest path, for hold as well
# as for setup. Flat timing of both levels read a tile-5 response path 9.7 ps
# worse for hold at FF than the cluster did with the view (runs/
# own_flat_stitched.rst).
#
# This step measures, with the tile's own derates in place:
#   - each input's setup and hold margin to clk_core, the way the model
#     defines it (data arrival less clock latency plus the check, or the
#     reverse for hold), worst over the input's register ends;
#   - each clocked output's arrival: the latest in the slow and typical
#     views, and the earliest in the fast view, which is the hold view.
# The input margins replace the model's. Each output's delay table is moved
# by the difference between the arrival wanted (divided by the derate that
# the cluster applies to the tile's arcs) and the underated latest arrival
# that the model started from. A fast view therefore reads setup at FF early
# by the spread between the tile's latest and earliest path to that output;
# setup is judged at SS, where the view keeps the latest path.

# The derates that the tile's SDC applies, which the cluster's SDC applies to
# the tile's arcs as a cell: read from the SDC text, and checked.
proc view_sdc_derates {sdc_file} {
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set derates {}
  foreach edge {early late} {
    foreach kind {cell_delay net_delay} {
      if {![regexp -line "^\\s*set_timing_derate\\s+-$edge\\s+(\[0-9.\]+)\\s+-$kind\\s*$" $text -> value]} {
        error "view_timing: no global set_timing_derate -$edge -$kind in $sdc_file"
      }
      dict set derates $edge,$kind $value
    }
    if {[dict get $derates $edge,cell_delay] != [dict get $derates $edge,net_delay]} {
      error "view_timing: -$edge cell and net derates differ in $sdc_file"
    }
  }
  return $derates
}

proc view_ps {seconds} {
  return [format %.5f [sta::time_sta_ui $seconds]]
}

# The check ends of a path search, as the model counts them.
proc view_is_check_end {path_end} {
  return [expr {[$path_end is_check] || [$path_end is_latch_check] || [$path_end is_gated_clock] \
                  || [$path_end is_data_check]}]
}

# Worst setup (max) or hold (min) margin from one input transition.
proc view_input_margin {port rf min_max} {
  set ends [sta::find_timing_paths -${rf}_from [list $port] -path_delay $min_max \
              -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path_end $ends {
    if {![view_is_check_end $path_end]} {
      continue
    }
    set arrival [$path_end data_arrival_time]
    set clock [$path_end target_clk_delay]
    set check [$path_end margin]
    if {$min_max eq "max"} {
      set margin [expr {$arrival - $clock + $check}]
    } else {
      set margin [expr {$clock - $arrival + $check}]
    }
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

# Arrival at each clocked output for one transition, keyed by port name.
proc view_output_arrivals {outputs rf min_max} {
  set arrivals {}
  set ends [sta::find_timing_paths -${rf}_to $outputs -path_delay $min_max \
              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $ends {
    if {![$path_end is_output_delay]} {
      continue
    }
    set name [get_full_name [$path_end pin]]
    dict set arrivals $name [$path_end data_arrival_time]
  }
  return $arrivals
}

# Writes the measurements as TSV lines for view_patch.py:
#   input  PORT  setup|hold  rise|fall  MARGIN_PS
#   output PORT  rise|fall   SHIFT_PS
# Inputs named in 'keep' keep the model's arcs.
proc view_arc_timing {tsv_file view tile_sdc keep} {
  set derates [view_sdc_derates $tile_sdc]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk_core VDD VSS} || $name in $keep} {
      continue
    }
    lappend inputs $port
  }
  set outputs [all_outputs]

  # Inputs arrive at the clock edge, outputs leave with no budget.
  set_input_delay 0 -clock clk_core $inputs
  set handle [open $tsv_file w]
  set counts {input 0 output 0}

  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {check min_max} {setup max hold min} {
        set margin [view_input_margin $port $rf $min_max]
        if {$margin ne ""} {
          puts $handle "input\t$name\t$check\t$rf\t[view_ps $margin]"
          dict incr counts input
        }
      }
    }
  }

  # Derated arrivals, then the underated latest ones that the model used.
  set wanted [expr {$view eq "fast" ? "min" : "max"}]
  set factor [dict get $derates [expr {$view eq "fast" ? "early" : "late"}],cell_delay]
  foreach rf {rise fall} {
    set derated($rf) [view_output_arrivals $outputs $rf $wanted]
  }
  set_timing_derate -early 1.0 -cell_delay -net_delay
  set_timing_derate -late 1.0 -cell_delay -net_delay
  set macros [get_lib_cells -quiet */fakeram_*]
  if {[llength $macros]} {
    set_timing_derate -early 1.0 -cell_delay $macros
    set_timing_derate -late 1.0 -cell_delay $macros
  }
  foreach rf {rise fall} {
    set model($rf) [view_output_arrivals $outputs $rf max]
  }
  foreach rf {rise fall} {
    dict for {name arrival} $derated($rf) {
      if {![dict exists $model($rf) $name]} {
        error "view_timing: $name has a $wanted $rf arrival but no underated latest one"
      }
      set shift [expr {$arrival / $factor - [dict get $model($rf) $name]}]
      puts $handle "output\t$name\t$rf\t[view_ps $shift]"
      dict incr counts output
    }
  }
  close $handle
  puts "VIEW TIMING $view: [dict get $counts input] input margins, [dict get $counts output] output shifts ($wanted arrivals, derate $factor)"
}
