# ============================================================================
# eco_offset.tcl : clock offset between the levels with trial delay cells
# ============================================================================
# Run by eco.tcl in a session of its own for each corner (CORNERS names one),
# on the routed level and its extracted parasitics (ECO_SPEF), before the
# repair edits anything. With both corners in one session the timer reads
# resistive clock nets too fast at FF, so each corner is timed alone, as
# sign-off times it. The session measures the offset of the top's registers
# to the tiles' port registers as built, then puts a trial cell in front of
# the top's branch root (SDM_ECO_OFFSET_ROOT) and measures each cell of
# SDM_ECO_OFFSET_CELLS there. It writes the figures to ECO_OFFSET_CHOICE as
# 'dict set ::offset_trials CELL CORNER PS' (CELL 'none' for the tree as
# built); eco.tcl reads both corners' files and chooses. The trial cell is a
# database edit of this session only, which the repair's own resizer never
# sees.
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

if {[llength $::env(CORNERS)] != 1} {
  error "eco_offset: corners '$::env(CORNERS)', where one belongs"
}
set ::clock_tree_built 1
load_design 5_3_fillcell.odb 4_cts.sdc
read_spef $::env(ECO_SPEF)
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

set corner $::env(CORNERS)
set handle [open $::env(ECO_OFFSET_CHOICE) w]
puts $handle "# Written by flow/common/eco_offset.tcl at the $corner corner"
set base [dict get [level_offsets $tile_pins] $corner]
puts [format "eco_offset: as built %+.1f ps (%s)" $base $corner]
puts $handle [list dict set ::offset_trials none $corner $base]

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

foreach cell $::env(SDM_ECO_OFFSET_CELLS) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco_offset: no cell $cell"
  }
  $trial swapMaster $master
  set offset [dict get [level_offsets $tile_pins] $corner]
  puts [format "eco_offset: %-22s %+.1f ps (%s)" $cell $offset $corner]
  puts $handle [list dict set ::offset_trials $cell $corner $offset]
}
close $handle
