# ============================================================================
# eco_offset.tcl : delay cell that centres the clock offset between the levels
# ============================================================================
# Run by eco.tcl in a session of its own, on the routed level and its
# extracted parasitics (ECO_SPEF), before the repair edits anything. It
# measures the offset of the top's registers to the tiles' port registers at
# both corners, then puts a trial cell in front of the top's branch root
# (SDM_ECO_OFFSET_ROOT) and measures each cell of SDM_ECO_OFFSET_CELLS there.
# It writes the cell that makes the larger of the two corners' offsets
# smallest, or none when no cell betters the tree as built by 0.5 ps, to
# ECO_OFFSET_CHOICE as 'set offset_cell NAME'. The trial cell is a database
# edit of this session only, which the repair's own resizer never sees.
#
# The trial cell's own wires get no parasitics here (it stands beside the
# root, with a pin-to-pin wire of a few um), so its figures are a first
# estimate; eco.tcl measures the cell it inserts again on its estimates.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] level_offset.tcl]

foreach name {ECO_SPEF ECO_OFFSET_CHOICE SDM_ECO_SDC SDM_ECO_OFFSET_ROOT SDM_ECO_OFFSET_CELLS TILE_LATENCY_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_offset: $name is not set"
  }
}

set ::clock_tree_built 1
load_design 5_3_fillcell.odb 4_cts.sdc
read_sdc $::env(SDM_ECO_SDC)
source [file join [file dirname [info script]] flow_constraints.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
foreach file $::env(TILE_LATENCY_FILES) {
  source $file
}

set block [ord::get_db_block]
set tile_pins [tile_clock_pins]
set root [$block findInst $::env(SDM_ECO_OFFSET_ROOT)]
if {$root eq "NULL"} {
  error "eco_offset: no branch root $::env(SDM_ECO_OFFSET_ROOT)"
}

set base [level_offsets $tile_pins]
puts [format "eco_offset: as built %+.1f ps (slow) %+.1f ps (fast)" [dict get $base slow] [dict get $base fast]]

# The trial cell takes the root's input net; the root is fed by a net of
# its own from the trial cell.
set root_input [$root findITerm A]
set input_net [$root_input getNet]
if {$input_net eq "NULL"} {
  error "eco_offset: branch root [$root getName] has no input net"
}
set first_cell [lindex $::env(SDM_ECO_OFFSET_CELLS) 0]
set master [[ord::get_db] findMaster $first_cell]
if {$master eq "NULL"} {
  error "eco_offset: no cell $first_cell"
}
set trial [odb::dbInst_create $block $master eco_offset_trial]
lassign [$root getLocation] x y
$trial setLocation $x $y
$trial setPlacementStatus PLACED
set trial_net [odb::dbNet_create $block eco_offset_trial_net]
$trial_net setSigType CLOCK
$root_input disconnect
[$trial findITerm A] connect $input_net
[$trial findITerm Y] connect $trial_net
$root_input connect $trial_net

set best [list [expr {[offset_cost $base] - 0.5}] "" $base]
foreach cell $::env(SDM_ECO_OFFSET_CELLS) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco_offset: no cell $cell"
  }
  $trial swapMaster $master
  set offsets [level_offsets $tile_pins]
  puts [format "eco_offset: %-22s %+.1f ps (slow) %+.1f ps (fast)" $cell [dict get $offsets slow] [dict get $offsets fast]]
  if {[offset_cost $offsets] < [lindex $best 0]} {
    set best [list [offset_cost $offsets] $cell $offsets]
  }
}
lassign $best cost cell offsets
if {$cell eq ""} {
  puts "eco_offset: no cell betters the tree as built"
} else {
  puts [format "eco_offset: chosen %s, %+.1f ps (slow) %+.1f ps (fast)" $cell [dict get $offsets slow] [dict get $offsets fast]]
}
set handle [open $::env(ECO_OFFSET_CHOICE) w]
puts $handle "# Written by flow/common/eco_offset.tcl"
puts $handle [list set offset_cell $cell]
close $handle
