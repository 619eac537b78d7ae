source flow/settings.tcl

set placed_def $::env(FLOW_DEF)
set start_def $::env(FLOW_START_DEF)
foreach file [list $placed_def $start_def $flow_sdc] {
  if {![file readable $file]} {
    puts "FAIL inputs: cannot read $file"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $placed_def
read_sdc $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc judge {name pass figure} {
  if {$pass} {
    puts [format "PASS %-22s %s" $name $figure]
  } else {
    puts [format "FAIL %-22s %s" $name $figure]
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_synchronizer {name} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_counted {master} {
  return [expr {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]
    && ![string match sg13g2_decap* [$master getName]]}]
}

proc inside {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# utilization: standard-cell area over core area less SRAM area
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set sram_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [area_of $master]}]
    lappend macros $inst
  } elseif {[is_counted $master]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set floor [expr {$core_area - $sram_area}]

set start_area 0.0
set stream [open $start_def]
set in_components 0
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      judge utilization_start 0 "unknown cell $name in $start_def"
    } elseif {[is_counted $master]} {
      set start_area [expr {$start_area + [area_of $master]}]
    }
  }
}
close $stream
judge utilization_start [expr {$start_area / $floor <= $utilization_start_max + 1e-6}] \
  [format "%.1f%% of %.3f mm2 (limit %.0f%%), cells %.3f mm2 with scan flops" \
    [expr {100.0 * $start_area / $floor}] [expr {$floor / 1e6}] [expr {100.0 * $utilization_start_max}] [expr {$start_area / 1e6}]]
judge utilization_placed [expr {$cell_area / $floor <= $utilization_placed_max}] \
  [format "%.1f%% (limit %.0f%%), cells %.3f mm2" [expr {100.0 * $cell_area / $floor}] \
    [expr {100.0 * $utilization_placed_max}] [expr {$cell_area / 1e6}]]

# macros: count, stack, orientation, flush with the core corner, pitch
judge macro_count [expr {[llength $macros] == 12}] "[llength $macros] SRAM macros"
set placed_macros {}
foreach {corner entry} $stacks {
  lassign $entry orient patterns
  set members {}
  foreach pattern $patterns {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [plain_name $inst]]} {
        lappend found $inst
      }
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] {
      lappend members $inst
    }
  }
  set ok [expr {[llength $members] > 0}]
  set offset 0
  foreach inst $members {
    lappend placed_macros $inst
    set box [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    if {[$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set ok 0
    }
    set x_ok [expr {[string index $corner 1] eq "w" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set y_ok [expr {[string index $corner 0] eq "s" ? [$box yMin] == [$core yMin] + $offset
      : [$box yMax] == [$core yMax] - $offset}]
    if {!$x_ok || !$y_ok} {
      set ok 0
    }
    set offset [expr {$offset + $height + round($macro_channel * $dbu)}]
  }
  judge macros_$corner $ok "[llength $members] macros, $orient, flush with the core corner, [format %.0f $macro_channel] um channels"
}
judge macros_in_stacks [expr {[llength $placed_macros] == [llength $macros]}] \
  "[llength $placed_macros] of [llength $macros] in a stack"

set corridor [list [expr {round($corridor_x0 * $dbu)}] [$core yMin] [expr {round($corridor_x1 * $dbu)}] [$core yMax]]
set blocked 0
foreach inst $macros {
  if {[overlaps [$inst getBBox] $corridor]} {
    incr blocked
  }
}
judge corridor_free [expr {$blocked == 0}] "$blocked macros in x [format %.0f $corridor_x0] to [format %.0f $corridor_x1] um"

# keep-outs: no cell in a macro halo, and soft blockages over the channels
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[overlaps $box [list [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] \
        [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}]]]} {
      incr intruders
      break
    }
  }
}
judge macro_halo [expr {$intruders == 0}] "$intruders cells within [format %.0f $macro_halo] um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
judge channel_blockages [expr {$soft >= 8}] "$soft soft blockages over the 8 stack channels"

# fences: members inside, and bus bands holding nothing else
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes {}
  set region_area 0.0
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set region_area [expr {$region_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  set outside 0
  set member_area 0.0
  foreach inst [$group getInsts] {
    set member_area [expr {$member_area + [area_of [$inst getMaster]]}]
    set box [$inst getBBox]
    set in 0
    foreach area $boxes {
      if {[inside $box $area]} {
        set in 1
      }
    }
    if {!$in} {
      incr outside
    }
  }
  set density [expr {$member_area / $region_area}]
  judge fence_[$group getName] [expr {$outside == 0 && $density <= $region_density_max && [llength [$group getInsts]] > 0}] \
    [format "%d cells, %d outside, density %.1f%% (limit %.0f%%)" [llength [$group getInsts]] $outside \
      [expr {100.0 * $density}] [expr {100.0 * $region_density_max}]]
}

foreach {name pattern} $bus_stage_patterns {
  set group [$block findGroup $name]
  set strays 0
  set missing 0
  foreach inst [$block getInsts] {
    set member [expr {$group ne "NULL" && [$inst getGroup] eq $group}]
    if {[string match $pattern [plain_name $inst]] && !$member} {
      incr missing
    }
    if {$group ne "NULL" && !$member && ![[$inst getMaster] isBlock]} {
      foreach box [[$group getRegion] getBoundaries] {
        if {[overlaps [$inst getBBox] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          incr strays
        }
      }
    }
  }
  judge band_$name [expr {$group ne "NULL" && $strays == 0 && $missing == 0}] \
    "$missing stage flops outside the band, $strays other cells in it"
}

# pins: edge, segment, layer and the bus bit order
proc pin_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[$box getTechLayer] getName]]
}

proc edge_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  if {$y >= [$die yMax] - 1000} { return north }
  if {$y <= [$die yMin] + 1000} { return south }
  if {$x >= [$die xMax] - 1000} { return east }
  if {$x <= [$die xMin] + 1000} { return west }
  return inside
}

proc stack_gap {west} {
  set block [ord::get_db_block]
  set centre [expr {[[$block getDieArea] yMax] / 2}]
  set middle [expr {[[$block getDieArea] xMax] / 2}]
  set low [[$block getCoreArea] yMin]
  set high [[$block getCoreArea] yMax]
  foreach inst $::macros {
    set box [$inst getBBox]
    if {($west && [$box xMax] > $middle) || (!$west && [$box xMin] < $middle)} {
      continue
    }
    if {[$box yMin] > $centre} {
      set high [expr {min($high, [$box yMin])}]
    } else {
      set low [expr {max($low, [$box yMax])}]
    }
  }
  return [list $low $high]
}

set x0 [expr {round($corridor_x0 * $dbu)}]
set x1 [expr {round($corridor_x1 * $dbu)}]
set rules [list \
  bus_in* north [list $x0 $x1] $pin_layers_ns \
  bus_out* south [list $x0 $x1] $pin_layers_ns]
foreach pattern $pins_north_host {
  lappend rules $pattern north [list [$die xMin] $x0] $pin_layers_ns
}
foreach pattern $pins_south_readback {
  lappend rules $pattern south [list [$die xMin] $x0] $pin_layers_ns
}
foreach pattern $pins_east {
  lappend rules $pattern east [stack_gap 0] [list $pin_layer_ew]
}
foreach pattern $pins_west {
  lappend rules $pattern west [stack_gap 1] [list $pin_layer_ew]
}

set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [pin_of $name]
  if {$pin eq {}} {
    incr unplaced
    continue
  }
  lassign $pin x y layer
  set matched 0
  foreach {pattern edge span layers} $rules {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    set along [expr {$edge in {north south} ? $x : $y}]
    if {[edge_of $x $y] ne $edge || $along < [lindex $span 0] || $along > [lindex $span 1] || $layer ni $layers} {
      lappend wrong $name
    }
    break
  }
  if {!$matched} {
    lappend wrong $name
  }
}
judge pin_sides [expr {[llength $wrong] == 0 && $unplaced == 0}] \
  "[llength [$block getBTerms]] ports, $unplaced without a pin, [llength $wrong] off their edge, segment or layer [lrange $wrong 0 4]"

set order_ok 1
set previous -1
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set in [pin_of "bus_in\[$bit\]"]
  set out [pin_of "bus_out\[$bit\]"]
  if {$in eq {} || $out eq {} || [lindex $in 0] != [lindex $out 0] || [lindex $in 0] <= $previous} {
    set order_ok 0
    break
  }
  set previous [lindex $in 0]
}
judge bus_bit_order $order_ok "bus_in and bus_out bits at the same x, in rising order"

# pins held to the pin order table
set pin_order_file flow/pin_order.csv
set pin_tolerance 0.1
set table [dict create]
set unread {}
if {[catch {open $pin_order_file} stream]} {
  lappend unread "cannot open $pin_order_file"
} else {
  set header {}
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[string trim $line] eq {} || [string match #* $line]} {
      continue
    }
    if {$header eq {}} {
      set header $line
      if {$header ne "port,edge,layer,order,offset_um"} {
        lappend unread "line $line_number is no header"
      }
      continue
    }
    set fields [split $line ,]
    lassign $fields port edge layer order offset
    if {[llength $fields] != 5 || $edge ni {north south east west} || ![string is integer -strict $order]
        || ![string is double -strict $offset] || [dict exists $table $port]} {
      lappend unread "line $line_number"
      continue
    }
    dict set table $port [list $edge $layer $order $offset]
  }
  close $stream
}

set misplaced {}
set along_edge [dict create north {} south {} east {} west {}]
dict for {port entry} $table {
  lassign $entry edge layer order offset
  set pin [pin_of $port]
  if {$pin eq {}} {
    lappend misplaced "$port without a pin"
    continue
  }
  lassign $pin x y placed_layer
  set placed_edge [edge_of $x $y]
  set along [microns [expr {$placed_edge in {north south} ? $x : $y}]]
  set moved [expr {$placed_edge ne $edge || $placed_layer ne $layer || abs($along - $offset) > $pin_tolerance}]
  if {$moved} {
    lappend misplaced [format "%s at %.2f um on the %s edge in %s" $port $along $placed_edge $placed_layer]
  }
  if {$placed_edge ne "inside"} {
    dict lappend along_edge $placed_edge [list $port $along $order $moved]
  }
}
set unlisted {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [dict exists $table $port]} {
    continue
  }
  lappend unlisted $port
  set pin [pin_of $port]
  if {$pin ne {}} {
    lassign $pin x y
    set placed_edge [edge_of $x $y]
    if {$placed_edge ne "inside"} {
      dict lappend along_edge $placed_edge [list $port [microns [expr {$placed_edge in {north south} ? $x : $y}]] 0 1]
    }
  }
}

# an unlisted or moved pin still counts in the order of the pins beside it
dict for {edge pins} $along_edge {
  set rank 0
  foreach entry [lsort -real -index 1 $pins] {
    incr rank
    lassign $entry port along order moved
    if {$order != $rank && !$moved} {
      lappend misplaced "$port number $rank on the $edge edge, listed as $order"
    }
  }
}
judge pin_order [expr {[dict size $table] > 0 && [llength $unread] == 0 && [llength $misplaced] == 0 && [llength $unlisted] == 0}] \
  [format "%d ports listed, %d off their edge, layer, order or offset (%.1f um), %d not listed, %d lines unread %s" \
    [dict size $table] [llength $misplaced] $pin_tolerance [llength $unlisted] [llength $unread] \
    [join [lrange [concat $unread $misplaced $unlisted] 0 2] ", "]]

# layers: signals within Metal1 to Metal5, the grid on its own layers, nothing on TopMetal2
set tech_layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set signal_top [lsearch $tech_layers [lindex $signal_layers end]]
judge route_layers [expr {[lsearch $signal_layers $min_route_layer] >= 0 && [lsearch $signal_layers $max_route_layer] >= 0
  && [lsearch $tech_layers $max_route_layer] <= $signal_top}] "signals on $min_route_layer to $max_route_layer"

set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && [lsearch $tech_layers $layer] > $signal_top) || ($supply && $layer ne "TopMetal1")} {
        incr high_pins
      }
    }
  }
}
judge pin_layers [expr {$high_pins == 0}] "$high_pins pin shapes above [lindex $signal_layers end] or supply pins off TopMetal1"

set stray_shapes 0
set top2 0
set straps [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top2
      } elseif {$layer ni $grid_layers && max([$box getDX], [$box getDY]) > 10 * $dbu} {
        incr stray_shapes
      } else {
        dict incr straps $layer
      }
    }
  }
}
judge grid_layers [expr {$stray_shapes == 0 && $top2 == 0 && [dict size $straps] > 0}] \
  "$stray_shapes long supply shapes off $grid_layers, $top2 on TopMetal2"

# scan chains traced from scan_in to scan_out through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$out getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set domain_of [dict create]
set falling [dict create]
foreach clock $scan_domains {
  if {[get_clocks -quiet $clock] eq {}} {
    continue
  }
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $domain_of $inst]} {
        dict set domain_of $inst $clock
        dict set falling $inst [expr {$edge eq "fall"}]
      }
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set chained [dict create]
set longest 0
set broken {}
set mixed 0
set late_rise 0
set bad_end 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken $chain
    continue
  }
  set net [$port getNet]
  set members {}
  set ended 0
  while {!$ended} {
    set next {}
    set out 0
    foreach load [loads_through_buffers $net] {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "$scan_out_port\[$chain\]"} {
          set out 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 1 && !$out} {
      set inst [lindex $next 0]
      if {[dict exists $chained $inst]} {
        lappend broken $chain
        break
      }
      dict set chained $inst $chain
      lappend members $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend broken $chain
        break
      }
    } elseif {[llength $next] == 0 && $out && [llength $members] > 0} {
      set ended 1
    } else {
      lappend broken $chain
      break
    }
  }
  if {!$ended} {
    continue
  }
  set longest [expr {max($longest, [llength $members])}]
  set domains [lsort -unique [lmap inst $members {expr {[dict exists $domain_of $inst] ? [dict get $domain_of $inst] : "none"}}]]
  if {[llength $domains] != 1 || $domains eq "none"} {
    incr mixed
  }
  set seen_fall 0
  foreach inst $members {
    set fall [expr {[dict exists $falling $inst] && [dict get $falling $inst]}]
    if {$seen_fall && !$fall} {
      incr late_rise
    }
    set seen_fall [expr {$seen_fall || $fall}]
  }

  # a synchronizer stage that feeds the next stage must not end the chain
  set last [lindex $members end]
  set name [plain_name $last]
  if {[is_synchronizer $name]} {
    foreach load [loads_through_buffers [[$last findITerm Q] getNet]] {
      if {![string match *BTerm* $load] && [[$load getMTerm] getName] eq "D"
          && [is_synchronizer [plain_name [$load getInst]]]
          && [file rootname [plain_name [$load getInst]]] eq [file rootname $name]} {
        incr bad_end
      }
    }
  }
}
judge scan_chains [expr {[llength $broken] == 0}] "$scan_chains chains traced from $scan_in_port to $scan_out_port, broken: [lrange $broken 0 9]"
judge scan_coverage [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops in a chain"
judge scan_length [expr {$longest <= $scan_chain_max && $longest > 0}] "longest chain $longest flops (limit $scan_chain_max)"
judge scan_one_tree [expr {$mixed == 0}] "$mixed chains on more than one clock tree or none"
judge scan_fall_last [expr {$late_rise == 0}] "$late_rise rising-edge flops after a falling-edge one"
judge scan_sync_end [expr {$bad_end == 0}] "$bad_end chains ending on a synchronizer stage"

# scan_en reaches every scan enable through buffers, none loaded past the fanout limit
set enable [$block findBTerm $scan_enable]
set reached 0
set overloaded 0
set pending [list [$enable getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
      incr reached
    } elseif {[regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  if {$loads > 8} {
    incr overloaded
  }
}
judge scan_enable_tree [expr {$reached == $scan_flops && $overloaded == 0}] \
  "$reached of $scan_flops scan flop enables reached from $scan_enable, $overloaded nets over 8 loads"

# macros legal: placed, inside the core, on the manufacturing grid, apart
set grid [[$db getTech] getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name $inst]
  if {![$inst isPlaced]} {
    lappend illegal "$name unplaced"
  } elseif {![inside $box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]} {
    lappend illegal "$name outside the core"
  } elseif {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend illegal "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
      set obox [$other getBBox]
      if {[overlaps $box [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]]} {
        lappend illegal "$name overlaps [plain_name $other]"
      }
    }
  }
}
judge macros_legal [expr {[llength $illegal] == 0}] \
  "[llength $macros] macros placed inside the core, on the grid, apart [lrange $illegal 0 3]"

# supplies: every supply pin of every instance on a supply net
set floating 0
set first_floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr floating
      if {$first_floating eq {}} {
        set first_floating "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
judge supply_pins [expr {$floating == 0}] "$floating supply pins off a supply net $first_floating"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
