# ============================================================================
# fast_hold.tcl : delay buffers where hold at the fast corner stays short
# ============================================================================
# Sourced by a repair stage after its timing repair. Each pass writes the
# repair's database, lists the endpoints under the floor in a session of the
# fast corner alone (fast_hold_check.tcl) and puts a delay buffer in front
# of each, unless its setup slack in this session is under 50 ps.
#
# The extraction still describes the nets that the repair has changed since:
# on the tile, the slew repair put a buffer on u_cfg.u_head.q[21]'s output
# net and left u_cfg.u_second.q[14]/SI alone on it, and with the net's old
# load the check read that scan path over the floor; routed, it missed hold
# by 9.9 ps. Each pass therefore gives the check the extraction without
# the nets whose pins have changed (::connections holds each net's pins as
# routed), which it estimates from placement instead.
proc fast_hold_spef {extracted out_file} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  set in [open $extracted]
  set out [open $out_file w]
  fconfigure $in -buffersize 1000000
  fconfigure $out -buffersize 1000000
  set names {}
  set dropping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$dropping} {
      if {[string match {\*END*} $line]} {
        set dropping 0
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set key [lindex [regexp -inline -all {\S+} $line] 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      if {[dict exists $changed $name]} {
        set dropping 1
        incr dropped
        continue
      }
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set names $key [string map {\\ {}} $name]
    }
    puts $out $line
  }
  close $in
  close $out
  puts "eco: fast-corner check without the extraction of $dropped of [dict size $changed] changed nets"
}

# fast_hold_buffers floor passes spef sdc cell -> number of buffers added
proc fast_hold_buffers {floor passes spef sdc cell} {
  set odb $::env(RESULTS_DIR)/5_4_eco_hold.odb
  set out $::env(OBJECTS_DIR)/5_4_eco_hold.tcl
  set added 0
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    write_db $odb
    set pass_spef $::env(OBJECTS_DIR)/5_4_eco_hold.spef
    fast_hold_spef $spef $pass_spef
    file delete -force $out
    set saved_corners $::env(CORNERS)
    set ::env(CORNERS) fast
    set ::env(FAST_HOLD_ODB) $odb
    set ::env(FAST_HOLD_SPEF) $pass_spef
    set ::env(FAST_HOLD_SDC) $sdc
    set ::env(FAST_HOLD_FLOOR) $floor
    set ::env(FAST_HOLD_OUT) $out
    set failed [catch {
      exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
        [file join $::fast_hold_dir fast_hold_check.tcl] >@ stdout 2>@ stderr
    } message]
    set ::env(CORNERS) $saved_corners
    if {$failed} {
      error "fast_hold: the fast-corner session failed: $message"
    }
    if {![file exists $out]} {
      error "fast_hold: the fast-corner session wrote no $out"
    }
    unset -nocomplain ::fast_hold_endpoints ::fast_hold_worst
    namespace eval :: [list source $out]
    if {![info exists ::fast_hold_endpoints] || ![info exists ::fast_hold_worst]} {
      error "fast_hold: $out lists no endpoints"
    }
    puts [format "eco: fast corner alone, pass %d: worst hold %+.1f ps, %d endpoints under %s ps" \
      $pass $::fast_hold_worst [llength $::fast_hold_endpoints] $floor]
    if {![llength $::fast_hold_endpoints] || $pass > $passes} {
      foreach entry $::fast_hold_endpoints {
        puts [format "eco: still under the hold floor at the fast corner: %s %+.1f ps" {*}$entry]
      }
      break
    }
    foreach entry $::fast_hold_endpoints {
      lassign $entry name slack
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
        puts "eco: no delay buffer at output $name"
        continue
      }
      set setup [get_property $pin slack_max]
      if {[string is double -strict $setup] && $setup < 50} {
        puts [format "eco: no delay buffer at %s, setup slack %.1f ps" $name $setup]
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_delay_ -net_name eco_delay_net_
      puts [format "eco: delay buffer at %s (pass %d, fast-corner hold %+.1f ps)" $name $pass $slack]
      incr added
    }
  }
  file delete -force $odb $pass_spef
  return $added
}
set ::fast_hold_dir [file dirname [file normalize [info script]]]
