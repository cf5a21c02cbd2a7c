# ============================================================================
# link_regions.tcl : each configuration link stage under its own tile
# ============================================================================
# Sourced by pre_global_place.tcl. The plan gives the configuration link a
# register stage at each tile (specification, section 4). Placed freely,
# the stages sat between the tiles: on route 2 stage 5's response valid
# register stood 130 um east of tile 5, its response gate at 144 um, and
# stage 0 to 3 shared one balancing buffer 165 um wide. Their clocks came
# up to 73 ps after the top's mean at FF, which gave the hold misses from
# the tiles' response outputs, the slew misses on the response wires and
# the clock slew miss of sdm_cluster (runs/cluster_signoff_2.rst).
#
# Each stage's registers and clock gates, and the cells that feed only
# them, form a group in a region of the south strip under its tile, the
# band of 24 rows (6.48 um) below the tile's edge where its configuration
# pins are. A stage has about 230 registers, some 90 um2 in a band of about
# 800 um2. The region is inclusive: other cells may use it.
set link_block [ord::get_db_block]
set link_depth [ord::microns_to_dbu 6.48]

# Stage of a cell named after the link's generate block, or -1
proc ::link_stage_of {name} {
  if {[regexp {^g_link\\?\[(\d+)\\?\]\.u_stage\.} $name -> stage]} {
    return $stage
  }
  return -1
}

proc ::link_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"
                && ![string match ICG* [$master getName]]}]
}

# Registers and clock gates by stage
set link_members {}
foreach inst [$link_block getInsts] {
  set stage [link_stage_of [$inst getName]]
  if {$stage >= 0} {
    dict set link_members $stage [$inst getName] $inst
  }
}
if {[lsort -integer [dict keys $link_members]] ne {0 1 2 3 4 5}} {
  utl::error FLW 921 "link_regions: expected link stages 0 to 5, found [lsort [dict keys $link_members]]"
}

# Logic that feeds only one stage's cells joins it, two levels deep.
set link_owner {}
dict for {stage cells} $link_members {
  dict for {name inst} $cells {
    dict set link_owner $name $stage
  }
}
for {set level 0} {$level < 2} {incr level} {
  set joined {}
  dict for {stage cells} $link_members {
    dict for {name inst} $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set cell [$driver getInst]
          set cell_name [$cell getName]
          if {[dict exists $link_owner $cell_name] || ![link_is_logic $cell]} {
            continue
          }
          set only 1
          foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]]} {
              set only 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal]} {
                set load_name [[$load getInst] getName]
                if {![dict exists $link_owner $load_name] || [dict get $link_owner $load_name] != $stage} {
                  set only 0
                }
              }
            }
          }
          if {$only} {
            dict set joined $cell_name [list $stage $cell]
          }
        }
      }
    }
  }
  dict for {cell_name entry} $joined {
    lassign $entry stage cell
    dict set link_owner $cell_name $stage
    dict set link_members $stage $cell_name $cell
  }
}

# Regions and groups
for {set stage 0} {$stage < 6} {incr stage} {
  set tile [$link_block findInst u_tile$stage]
  if {$tile eq "NULL"} {
    utl::error FLW 922 "link_regions: no instance u_tile$stage"
  }
  set box [$tile getBBox]
  set y1 [$box yMin]
  set y0 [expr {$y1 - $link_depth}]
  set region [odb::dbRegion_create $link_block link_stage_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region link_stage_$stage]
  set registers 0
  dict for {name inst} [dict get $link_members $stage] {
    $group addInst $inst
    if {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  puts [format "link_regions: stage %d, %d cells (%d registers and gates), x %.3f to %.3f um, y %.3f to %.3f um" \
    $stage [dict size [dict get $link_members $stage]] $registers \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
