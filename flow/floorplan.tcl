source flow/load.tcl

read_views
read_verilog $netlist
link_design $design
read_sdc $flow_sdc

# outline and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# tracks on the cell grid, so that pins and vias of the cells fall on them
make_tracks
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# the clock switch, test muxes and clock gates are matched cells that no repair may touch
set held 0
foreach inst [$block getInsts] {
  if {[string match $held_cell_pattern [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "floorplan: $held clock cells held as placed in the netlist"

# macros, found by master and instance name
set macros {}
set cell_names {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    lappend macros $inst
  } else {
    lappend cell_names [string map {\\ {}} [$inst getName]]
  }
}
puts "floorplan: [llength $macros] SRAM macros"

set channel [dbu $macro_channel]
set halo [dbu $macro_halo]
set stacked {}
set stack_ends [dict create]
foreach {corner entry} $stacks {
  lassign $entry orient patterns
  set members {}
  foreach pattern $patterns {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {$found eq {}} {
      error "floorplan: no macro matches $pattern"
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] {
      lappend members $inst
    }
  }

  # stack from the core corner towards the horizontal centre line
  set offset 0
  set previous {}
  foreach inst $members {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[string index $corner 1] eq "w"} {
      set x $core_x0
    } else {
      set x [expr {$core_x1 - $width}]
    }
    if {[string index $corner 0] eq "s"} {
      set y [expr {$core_y0 + $offset}]
    } else {
      set y [expr {$core_y1 - $offset - $height}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set offset [expr {$offset + $height + $channel}]
    lappend stacked $inst
    puts "floorplan: $corner [$inst getName] $orient at [microns $x] [microns $y]"

    # channel to the macro before, for its own wiring and buffers only
    if {$previous ne {}} {
      set box [$inst getBBox]
      set before [$previous getBBox]
      set channel_x0 [expr {min([$box xMin], [$before xMin])}]
      set channel_x1 [expr {max([$box xMax], [$before xMax])}]
      set channel_y0 [expr {min([$box yMax], [$before yMax])}]
      set channel_y1 [expr {max([$box yMin], [$before yMin])}]
      set blockage [odb::dbBlockage_create $block $channel_x0 $channel_y0 $channel_x1 $channel_y1]
      $blockage setSoft
    }
    set previous $inst
  }
  dict set stack_ends $corner $previous
}
if {[llength $stacked] != [llength $macros]} {
  error "floorplan: [llength $stacked] of [llength $macros] macros are in a stack"
}

# keep-out round every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# regions
proc make_fence {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  return [odb::dbGroup_create $region $name]
}

proc add_members {group pattern} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {$count == 0} {
    error "floorplan: no cell matches $pattern for [$group getName]"
  }
  puts [format "floorplan: %s holds %d cells, %.3f mm2" [$group getName] $count [expr {$area / 1e6}]]
}

# bus stages in bands along the north and south edges of the corridor
set corridor_left [dbu $corridor_x0]
set corridor_right [dbu $corridor_x1]
set band [dbu $bus_band_height]
set band_north [list $corridor_left [expr {$core_y1 - $band}] $corridor_right $core_y1]
set band_south [list $corridor_left $core_y0 $corridor_right [expr {$core_y0 + $band}]]
add_members [make_fence bus_stage1 [list $band_north]] [dict get $bus_stage_patterns bus_stage1]
add_members [make_fence bus_stage2 [list $band_south]] [dict get $bus_stage_patterns bus_stage2]

# clock switch at the die centre
set centre_x [dbu [expr {$die_width / 2.0}]]
set centre_y [dbu [expr {$die_height / 2.0}]]
set half_site [dbu [expr {$switch_site_size / 2.0}]]
set switch_box [list [expr {$centre_x - $half_site}] [expr {$centre_y - $half_site}] \
  [expr {$centre_x + $half_site}] [expr {$centre_y + $half_site}]]
add_members [make_fence clock_switch [list $switch_box]] $switch_pattern

# seam lanes: one over the corridor north of a middle band, one south of it, and the
# others side by side in the middle band, which reaches east between the east stacks
set lane_count 0
while {[llength [lsearch -all -glob $cell_names [format $lane_pattern $lane_count]]] > 0} {
  incr lane_count
}
if {$lane_count < 3} {
  error "floorplan: $lane_count seam lanes found, the floorplan takes three or four"
}
puts "floorplan: $lane_count seam lanes"

# lane members by module path
# a cell that synthesis named by no module joins the lane that drives every one of its
# inputs, which takes in the read multiplexers when the netlist names only registers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set lane_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {[string match [format $lane_pattern $lane] $name]} {
      dict set lane_of $inst $lane
      break
    }
  }
  if {![dict exists $lane_of $inst] && [string first . $name] < 0} {
    lappend unnamed $inst
  }
}

set grown 0
set changed 1
while {$changed} {
  set changed 0
  set rest {}
  foreach inst $unnamed {
    set lane {}
    set joins 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver ne {} && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        continue
      }
      if {$driver eq {} || ![dict exists $lane_of $driver]
          || ($lane ne {} && [dict get $lane_of $driver] != $lane)} {
        set joins 0
        break
      }
      set lane [dict get $lane_of $driver]
    }
    if {$joins && $lane ne {}} {
      dict set lane_of $inst $lane
      incr grown
      set changed 1
    } else {
      lappend rest $inst
    }
  }
  set unnamed $rest
}
puts "floorplan: $grown cells named by no module join the lane that drives them"

# lane area with the scan flops that come later
set lane_area 0.0
dict for {inst lane} $lane_of {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set lane_area [expr {$lane_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set gap [dbu $lane_region_gap]
set east_top $core_y1
set east_bottom $core_y0
set west_limit $core_x0
set east_limit $core_x1
foreach inst $stacked {
  set box [$inst getBBox]
  if {[$box xMax] > $corridor_right} {
    set east_limit [expr {min($east_limit, [$box xMin] - $halo - $gap)}]
    if {[$box yMin] > $centre_y} {
      set east_top [expr {min($east_top, [$box yMin] - $halo - $gap)}]
    } else {
      set east_bottom [expr {max($east_bottom, [$box yMax] + $halo + $gap)}]
    }
  } else {
    set west_limit [expr {max($west_limit, [$box xMax] + $halo + $gap)}]
  }
}
set lane_top [expr {$core_y1 - $band - $gap}]
set lane_bottom [expr {$core_y0 + $band + $gap}]
set lane_east [expr {$core_x1 - [dbu $output_strip_width]}]
set hole_x0 [expr {[lindex $switch_box 0] - $gap}]
set hole_y0 [expr {[lindex $switch_box 1] - $gap}]
set hole_x1 [expr {[lindex $switch_box 2] + $gap}]
set hole_y1 [expr {[lindex $switch_box 3] + $gap}]
set hole_area [expr {double($hole_x1 - $hole_x0) * ($hole_y1 - $hole_y0)}]

# the column over the corridor widens past the stacks' edges until the lanes fit at
# their density, together with the floor between the east stacks
set grow 0
while 1 {
  set column_left [expr {max($west_limit, $corridor_left - $grow)}]
  set column_right [expr {min($east_limit, $corridor_right + $grow)}]
  set column_floor [expr {double($column_right - $column_left) * ($lane_top - $lane_bottom)}]
  set east_floor [expr {double($lane_east - $column_right) * ($east_top - $east_bottom)}]
  set lane_floor [expr {($column_floor + $east_floor - $hole_area) / [dbu 1] ** 2}]
  if {$lane_floor * $lane_density >= $lane_area} {
    break
  }
  if {$column_left == $west_limit && $column_right == $east_limit} {
    error [format "floorplan: the lanes take %.3f mm2, %.3f mm2 at %.2f density, and the floor gives %.3f mm2" \
      [expr {$lane_area / 1e6}] [expr {$lane_area / $lane_density / 1e6}] $lane_density [expr {$lane_floor / 1e6}]]
  }
  incr grow [dbu 10]
}
puts [format "floorplan: lanes take %.3f mm2 with scan flops in %.3f mm2, column %.1f to %.1f um" \
  [expr {$lane_area / 1e6}] [expr {$lane_floor / 1e6}] [microns $column_left] [microns $column_right]]

# the top and bottom lanes take the ends of the column, the others share the middle of
# the column and the floor between the east stacks
set share [expr {$lane_floor * [dbu 1] ** 2 / $lane_count}]
set column_width [expr {double($column_right - $column_left)}]
set middle_top [expr {round($lane_top - $share / $column_width)}]
set middle_bottom [expr {round($lane_bottom + $share / $column_width)}]
if {$middle_top < $hole_y1 || $middle_bottom > $hole_y0 || $middle_top < $east_bottom || $middle_bottom > $east_top} {
  error "floorplan: the middle lanes ([microns $middle_bottom] to [microns $middle_top] um) miss the switch site or the east floor"
}

proc floor_west_of {x} {
  upvar #0 column_left left column_right right middle_top top middle_bottom bottom east_top east_high east_bottom east_low
  upvar #0 hole_x0 hole_left hole_x1 hole_right hole_y0 hole_low hole_y1 hole_high
  set area [expr {double(min($x, $right) - $left) * ($top - $bottom)}]
  set area [expr {$area - max(0.0, double(min($x, $hole_right) - $hole_left)) * ($hole_high - $hole_low)}]
  return [expr {$area + max(0.0, double($x - $right)) * ($east_high - $east_low)}]
}

set cuts [list $column_left]
for {set lane 1} {$lane <= $lane_count - 3} {incr lane} {
  set low $column_left
  set high $lane_east
  while {$high - $low > 1} {
    set cut [expr {($low + $high) / 2}]
    if {[floor_west_of $cut] < $lane * $share} {
      set low $cut
    } else {
      set high $cut
    }
  }
  if {$high > $hole_x0 && $high < $hole_x1} {
    error "floorplan: a cut between middle lanes runs through the switch site"
  }
  lappend cuts $high
}
lappend cuts $lane_east

set half_gap [expr {$gap / 2}]
set upper [expr {$middle_top - $half_gap}]
set lower [expr {$middle_bottom + $half_gap}]
set lane_boxes [list [list [list $column_left [expr {$middle_top + $half_gap}] $column_right $lane_top]]]
for {set lane 0} {$lane < $lane_count - 2} {incr lane} {
  set left [lindex $cuts $lane]
  set right [lindex $cuts [expr {$lane + 1}]]
  if {$lane > 0} {
    incr left $half_gap
  }
  if {$lane < $lane_count - 3} {
    incr right -$half_gap
  }
  set boxes {}
  if {$left < $column_right} {
    set column_end [expr {min($right, $column_right - $half_gap)}]
    if {$left < $hole_x0 && $column_end > $hole_x1} {
      lappend boxes [list $left $lower $hole_x0 $upper] [list $hole_x1 $lower $column_end $upper] \
        [list $hole_x0 $hole_y1 $hole_x1 $upper] [list $hole_x0 $lower $hole_x1 $hole_y0]
    } else {
      lappend boxes [list $left $lower $column_end $upper]
    }
  }
  if {$right > $column_right} {
    lappend boxes [list [expr {max($left, $column_right + $half_gap)}] $east_bottom $right $east_top]
  }
  lappend lane_boxes $boxes
}
lappend lane_boxes [list [list $column_left $lane_bottom $column_right [expr {$middle_bottom - $half_gap}]]]

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set boxes [lindex $lane_boxes $lane]
  set floor 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set floor [expr {$floor + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  }
  set group [make_fence seam_lane$lane $boxes]
  set area 0.0
  dict for {inst member} $lane_of {
    if {$member == $lane} {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts [format "floorplan: seam_lane%d holds %d cells, %.3f mm2 before scan, in %.3f mm2" \
    $lane [llength [$group getInsts]] [expr {$area / 1e6}] [expr {$floor / 1e6}]]
}

# routing keep-outs at the stack ends
# Rows are cut out of a keep-out too, because the via stacks that join their rails to
# each TopMetal1 strap take about nine of the vertical tracks in a gcell column.
proc add_keepout {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  odb::dbBlockage_create $block {*}$box
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= $x0 || [$bounds xMin] >= $x1 || [$bounds yMax] <= $y0 || [$bounds yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$bounds xMin]
    set row_x1 [$bounds xMax]
    set row_y [$bounds yMin]
    odb::dbRow_destroy $row
    set west [expr {($x0 - $row_x0) / $pitch}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west $pitch
    }
    set start [expr {$row_x0 + (($x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
    set east [expr {($row_x1 - $start) / $pitch}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $east $pitch
    }
  }
  puts "floorplan: routing keep-out at [lmap value $box {microns $value}]"
}

# The channels of a west stack open only to the east, so all their wiring runs down the
# strip beside the stack's last macro and turns west into the floor round its corner,
# along that macro's own pins. The strip and the corner of the floor hold no cells.
set keepout [dbu $routing_keepout]
foreach corner {nw sw} {
  set box [[dict get $stack_ends $corner] getBBox]
  if {$corner eq "sw"} {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $keepout}]
  } else {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $keepout}]
  }
  add_keepout [list [expr {[$box xMax] - $keepout}] $y0 $column_left $y1]
  add_keepout [list [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] $column_left [expr {[$box yMax] + $halo}]]
}

# The gain table ends the south-east stack with its pins facing the lanes. Its west
# corner is where the wiring from the floor west of it turns east over that edge.
set box [[dict get $stack_ends se] getBBox]
add_keepout [list [expr {[$box xMin] - $keepout / 2}] $east_bottom [expr {[$box xMin] + $keepout}] [expr {$east_bottom + $keepout / 2}]]

save_stage 1_floorplan
