# ============================================================================
# tile_latency.tcl : tile clock arrival at its port registers
# ============================================================================
# One session a corner (VIEW=slow or fast), for the same reason as the
# timing views. The result is a Tcl file that the cluster's clock tree
# balances its own registers to.

set view       $::env(VIEW)
set tile_odb   $::env(TILE_ODB)
set tile_sdc   $::env(TILE_SDC)
set output_dir $::env(OUTPUT_DIR)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $output_dir
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Tile with its tree
# ----------------------------------------------------------------------------
set process [dict get {slow SS typical TT fast FF} $view]
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach lib [glob -nocomplain $lib_dir/fakeram_256x*.lib] {
  read_liberty $lib
}

source [file join [file dirname [info script]] views_sdc.tcl]
set ::clock_tree_built 1
read_db $tile_odb
read_sdc [write_views_sdc $tile_sdc $output_dir/sdm_tile_latency_$view.sdc]
set_propagated_clock [all_clocks]

# The slew of the cluster's tap buffer at the tile's clock pin
# (views_sdc.tcl), which puts the port registers later than an ideal edge.
set_input_transition [tile_clock_pin_slew $view] [get_ports clk_core]

# Clock wires on M5, as the tile's own flow estimates them. The platform's
# clock default (51 ohm/um) reads the tile's port registers 34 ps later at
# SS and 42 ps later at FF.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that launch to an execution output or capture from an execution
# input, found by walking the netlist through combinational cells. The
# cluster's port budgets are those of the execution ports, so the
# configuration ports' registers are left out, and so are the SRAMs.
proc ::port_registers {bterm direction} {
  set found {}
  set seen {}
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^ex_} [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach name [port_registers $bterm $direction] {
    dict set registers $name 1
  }
}

set groups {}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {pin corners} [dict get $latencies clk_core] {
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  dict lappend groups all $time
  if {[dict exists $registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
    dict lappend groups port $time
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set result $output_dir/sdm_tile_latency_$view.tcl
set handle [open $result w]
puts $handle "# Written by flow/cluster/tile_latency.tcl from $tile_odb"
puts $handle "# Tile clock latency (ps, midway between early and late) at the $view corner"
foreach group {port all} {
  set values [lsort -real [dict get $groups $group]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "tile_latency: %-5s %-4s registers %5d  min %6.1f  mean %6.1f  max %6.1f ps" \
    $view $group [llength $values] [lindex $values 0] $mean [lindex $values end]]
  puts $handle [format "set ::tile_latency(%s,%s,mean) %.2f" $view $group $mean]
  puts $handle [format "set ::tile_latency(%s,%s,min)  %.2f" $view $group [lindex $values 0]]
  puts $handle [format "set ::tile_latency(%s,%s,max)  %.2f" $view $group [lindex $values end]]
  puts $handle [format "set ::tile_latency(%s,%s,count) %d" $view $group [llength $values]]
}
close $handle
