# ============================================================================
# scan_port_buffer.tcl : a port buffer between a chain's tail and its port
# ============================================================================
# Sourced by the scan stitch scripts after global placement. The RTL ties each
# scan output low, and the flow's port buffering (global placement, before
# the stitch) leaves a tied port without a buffer, so the stitch would join
# the last flop straight to the port (sign-off's port_buffers check fails on
# that). This proc puts a buffer there, at the port's location; detailed
# placement then legalises it with the other cells.

proc scan_port_buffer {block out_term source_net name} {
  set master_name BUFx2_ASAP7_75t_L
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "scan_port_buffer: no master $master_name"
  }
  if {[$out_term getNet] ne "NULL"} {
    utl::error FLW 941 "scan_port_buffer: [$out_term getName] is still connected"
  }
  set inst [odb::dbInst_create $block $master scan_port_buffer_$name]
  set net  [odb::dbNet_create $block scan_port_net_$name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 942 "scan_port_buffer: cannot create the buffer of [$out_term getName]"
  }
  [$inst findITerm A] connect $source_net
  [$inst findITerm Y] connect $net
  $out_term connect $net

  # At the port, inside the core.
  set core [$block getCoreArea]
  set pin  [$out_term getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
