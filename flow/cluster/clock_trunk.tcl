# ============================================================================
# clock_trunk.tcl : clk_core trunk from the port to the tiles
# ============================================================================
# Sourced by post_cts.tcl once the tree builder has built the top's own
# tree. The tile clock pins were taken off clk_core by pre_cts.tcl and are
# listed in ::tile_clock_pins.

source [file join [file dirname [info script]] .. common clock_leaves.tcl]

# ----------------------------------------------------------------------------
# Tile clock pins by side
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set trunk_cell $::env(CLOCK_TRUNK_BUFFER)
set port       [$block findBTerm clk_core]
set port_net   [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
if {!$found} {
  error "clock_trunk: clk_core has no placed pin"
}

set sides {}
set tile_bottom {}
foreach entry $::tile_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x < $port_x ? "west" : "east"}]
  dict lappend sides $side [list [expr {abs($x - $port_x)}] $iterm]
  lappend tile_bottom [[$inst getBBox] yMin]
}
set tile_bottom [tcl::mathfunc::min {*}$tile_bottom]

# The structure below needs three tiles on each side, placed alike.
foreach side {west east} {
  if {![dict exists $sides $side] || [llength [dict get $sides $side]] != 3} {
    error "clock_trunk: the trunk needs three tiles on each side of the clk_core pin"
  }
  dict set sides $side [lsort -real -index 0 [dict get $sides $side]]
}
foreach west [dict get $sides west] east [dict get $sides east] {
  if {abs([lindex $west 0] - [lindex $east 0]) > $dbu} {
    error "clock_trunk: tile clock pins are not symmetric about the clk_core pin"
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A root buffer at the pin drives one branch each way. A repeater halfway
# and a branch buffer under the middle tile of the side follow. The branch
# buffer feeds one repeater for each tile of its side, half a tile pitch
# away, and each repeater feeds a tap right under its tile pin, half a pitch
# further on. The middle tile's repeater stands beside the inner tile's and
# its wire runs back, so all six tile pins see the same depth and the same
# wire. The tap drives only a short stub, because the tile pin (about 20 fF)
# at the end of 66 um of wire gave 50 ps of wire delay and 150 ps of slew.
set root_y   [expr {$port_y + 2 * $dbu}]
set trunk_y  [expr {$tile_bottom / 2}]
set tap_y    [expr {$tile_bottom - 2 * $dbu}]
set root_net [clock_buffer trunk_root $trunk_cell $port_x $root_y $port_net]

foreach side {west east} sign {-1 1} {
  lassign [dict get $sides $side] inner middle outer
  set branch_distance [lindex $middle 0]
  set half_pitch [expr {([lindex $outer 0] - [lindex $inner 0]) / 4.0}]
  set repeater_net [clock_buffer trunk_${side}_1 $trunk_cell \
    [expr {$port_x + $sign * $branch_distance / 2.0}] $trunk_y $root_net]
  set branch_x [expr {$port_x + $sign * $branch_distance}]
  set branch_net [clock_buffer trunk_${side}_2 $trunk_cell $branch_x $trunk_y $repeater_net]
  foreach tile [list $inner $middle $outer] offset {-1 -1 1} {
    set iterm [lindex $tile 1]
    set tile_name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set tile_net [clock_buffer trunk_$tile_name $trunk_cell \
      [expr {$branch_x + $sign * $offset * $half_pitch}] $trunk_y $branch_net]
    set tap_net [clock_buffer tap_$tile_name $trunk_cell $pin_x $tap_y $tile_net]
    $iterm connect $tap_net
  }
}
puts "clock_trunk: [llength $::tile_clock_pins] tile clock pins on the trunk, [expr {1 + 2 * 2 + 2 * [llength $::tile_clock_pins]}] buffers"
