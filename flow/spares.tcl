set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# group content: kind, cell, count
set spare_kinds {
  inv sg13g2_inv_2 4
  nand sg13g2_nand2_2 4
  nor sg13g2_nor2_2 4
  mux sg13g2_mux2_1 1
  buf sg13g2_buf_4 1
  flop sg13g2_dfrbpq_1 2
}
set cells {}
set low_pins 0
foreach {kind cell count} $spare_kinds {
  set master [$db findMaster $cell]
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $kind $index $master]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "RESET_B"} {
      incr low_pins $count
    }
  }
}

# ties: a low tie for each eight inputs, which keeps them within the fanout limit, and
# one high tie for the flop resets
set tie_fanout 8
set low_count [expr {($low_pins + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $low_count} {incr index} {
  lappend cells [list tielo $index [$db findMaster sg13g2_tielo]]
}
lappend cells [list tiehi 0 [$db findMaster sg13g2_tiehi]]

# cells side by side in three rows, with a few sites to spare in each
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set width 0
foreach entry $cells {
  incr width [[lindex $entry 2] getWidth]
}
set group_width [expr {($width / 3 / $site_width + 8) * $site_width}]
set layout {}
set x 0
set y 0
foreach entry $cells {
  set cell_width [[lindex $entry 2] getWidth]
  if {$x > 0 && $x + $cell_width > $group_width} {
    set x 0
    incr y
  }
  lappend layout [list {*}$entry $x $y]
  incr x $cell_width
}
set group_rows [expr {$y + 1}]

# keep-outs: macros with their halos, hard blockages, and fences other than the seam lanes
set keepouts {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# the stack channels lie under the soft blockages
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The seam lanes cover most of the corridor and are removed at the clock stage, so a
# group may stand in one. The bus bands and the clock switch hold fixed sets of cells.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || [string match seam_lane* [$group getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_under {x0 y0 x1 y1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      return $row
    }
  }
  return {}
}

# place and orientation of each cell of a group centred on a point, or nothing where a
# cell would leave the rows or the group would touch a keep-out
proc group_places {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {[$core xMin] + ($x - $::group_width / 2 - [$core xMin]) / $::site_width * $::site_width}]
  set y0 [expr {[$core yMin] + (($y - [$core yMin]) / $::row_height - $::group_rows / 2) * $::row_height}]
  set x1 [expr {$x0 + $::group_width}]
  set y1 [expr {$y0 + $::group_rows * $::row_height}]
  foreach area $::keepouts {
    lassign $area left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return {}
    }
  }
  set places {}
  foreach entry $::layout {
    lassign $entry kind index master offset_x offset_y
    set cell_x [expr {$x0 + $offset_x}]
    set cell_y [expr {$y0 + $offset_y * $::row_height}]
    set under [row_under $cell_x $cell_y [expr {$cell_x + [$master getWidth]}] [expr {$cell_y + $::row_height}]]
    if {$under eq {}} {
      return {}
    }
    lappend places [list $cell_x $cell_y [$under getOrient]]
  }
  return $places
}

# A group on each point of a grid at most 200 um apart, centred in the core, where it
# clears the macros, the keep-outs and the fences. A point over a stack gets none, and
# no group is moved into a stack channel, because the channels carry the macros' own
# wiring.
set spare_pitch [dbu 200.0]
set columns [expr {int(ceil([$core dx] / double($spare_pitch)))}]
set rows [expr {int(ceil([$core dy] / double($spare_pitch)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]

set groups 0
set channel_groups 0
set spare_area 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
    set point_y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
    set places [group_places $point_x $point_y]
    if {$places eq {}} {
      continue
    }
    foreach channel $channels {
      lassign $channel left bottom right top
      if {$point_x > $left && $point_x < $right && $point_y > $bottom && $point_y < $top} {
        incr channel_groups
      }
    }

    set prefix spare_${column}_$row
    set low_nets {}
    for {set index 0} {$index < $low_count} {incr index} {
      lappend low_nets [odb::dbNet_create $block ${prefix}_low_$index]
    }
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set members {}
    set low_loads 0
    foreach entry $layout place $places {
      lassign $entry kind index master
      lassign $place cell_x cell_y orient
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      lappend members $inst
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      switch -- $kind {
        tielo {
          [$inst findITerm L_LO] connect [lindex $low_nets $index]
        }
        tiehi {
          [$inst findITerm L_HI] connect $high_net
        }
        default {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
              continue
            }
            if {[$mterm getName] eq "RESET_B"} {
              $iterm connect $high_net
            } else {
              $iterm connect [lindex $low_nets [expr {$low_loads / $tie_fanout}]]
              incr low_loads
            }
          }
        }
      }
    }

    # No repair may size, remove or buffer a spare, or load its tie nets. The tree
    # builder rewires the sinks of every net that it is given, which OpenDB refuses on
    # a dont_touch flop (ODB-0370), so the flop clocks stay on a tie net.
    foreach inst $members {
      $inst setDoNotTouch 1
    }
    foreach net [concat $low_nets [list $high_net]] {
      $net setDoNotTouch 1
    }
    incr groups
  }
}
connect_supplies

puts [format "spares: %d groups of %d cells, %d of them in stack channels, %.0f um2, on a grid of %d by %d points %.1f um by %.1f um apart" \
  $groups [llength $layout] $channel_groups $spare_area $columns $rows [microns $pitch_x] [microns $pitch_y]]
