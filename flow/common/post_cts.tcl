# ============================================================================
# post_cts.tcl : clock balance, SRAM clocks, port budgets, repair
# ============================================================================
# ORFS has unset SDC_FILE by now, so the SDC comes from SDM_FLOW_SDC.

source [file join [file dirname [info script]] clock_leaves.tcl]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_gated_latency clk_core

# ----------------------------------------------------------------------------
# Late and early leaves
# ----------------------------------------------------------------------------
# The builder delays the 294 ungated registers by a chain of balancing
# buffers to match the gated branches and overshoots by about 25 ps, while
# the gates of the address units sit about 35 ps apart on its gate tree.
# Late groups move to earlier taps, together where a whole subtree is late,
# and early leaf nets get delay buffers. Register leaf nets and SRAM clock
# nets are no taps, so that no group hangs behind another leaf.
move_late_leaves clk_core $::env(CLOCK_LEAF_LATE) {sram_* clknet_leaf_*_clk_core_regs} 1 3 \
  $::env(CLOCK_LEAF_WIRE)
delay_early_leaves clk_core $::env(CLOCK_LEAF_EARLY) $::env(CLOCK_DELAY_BUFFER)
report_gated_latency clk_core

# ----------------------------------------------------------------------------
# SRAM clock pins back on the register tree
# ----------------------------------------------------------------------------
# About 50 ps ahead of the registers, which gives the SRAM inputs their hold
# time without buffer chains. The buffers are hung 10 ps earlier than that,
# because the trim can slow an SRAM by tens of ps but speed it up by only a
# few.
hang_sram_clocks clk_core $::sram_clock_pins 60e-12 $::env(SRAM_CLOCK_BUFFER) $::env(SRAM_CLOCK_WIRE)
report_sram_clocks clk_core [report_clock_latency clk_core]
trim_sram_clocks clk_core 50e-12 $::env(SRAM_CLOCK_MENU)
report_sram_clocks clk_core [report_clock_latency clk_core]

# ----------------------------------------------------------------------------
# Scan inputs beside output ports
# ----------------------------------------------------------------------------
# A scan input on the same net as an output port's driver cannot get hold
# buffers there without delaying the port, and the resizer keeps adding
# buffers that do not help (seen on u_xbar.load_valid[1]/SI, fed by the
# issue register). Each such scan input gets a net of its own first.
proc ::reaches_port {net depth} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set isolated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [$inst findITerm SI]
  set net [$scan_in getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $scan_in} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] 1]} {
          set shared 1
        }
      }
    }
  }
  if {$shared} {
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins [$inst getName]/SI] \
      -buffer_name scan_isolate_$isolated -net_name scan_isolate_net_$isolated
    incr isolated
  }
}
puts "post_cts: $isolated scan inputs isolated from port drivers"

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
log_cmd read_sdc $::env(SDM_FLOW_SDC)
source [file join [file dirname [info script]] flow_constraints.tcl]
estimate_parasitics -placement
repair_timing_helper -setup

source [file join [file dirname [info script]] hold_repair.tcl]
bounded_hold_repair repair_timing_helper -max_passes 20
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_gated_latency clk_core
report_sram_clocks clk_core [report_clock_latency clk_core]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
