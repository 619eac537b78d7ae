source flow/load.tcl
load_scenes 13_fill

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# timing on the routed wires
use_kit_via_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/14_eco_start.spef
read_spef $out_dir/14_eco_start.spef
puts "eco: before"
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

# what each cell was before the repairs
proc snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $before
}

# Cells that the repairs left alone are locked, so that only new and resized cells move
# in legalization, and only their nets are routed again.
proc reroute_changed {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] cells added or resized"
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }
  check_placement -verbose

  set rewired 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
      }
    }
  }
  puts "eco: $rewired nets to route again"
  global_route -end_incremental
  connect_supplies

  set reports $::out_dir/route
  file mkdir $reports
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::min_route_layer \
    -top_routing_layer $::max_route_layer -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  if {$antennas > 0} {
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    connect_supplies
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::min_route_layer \
      -top_routing_layer $::max_route_layer -verbose 1
    set antennas [check_antennas -report_file $reports/antenna.rpt]
  }
  puts "eco: $antennas antenna violations"
}

set block [ord::get_db_block]
set before [snapshot]

# slew and load, then setup and hold, on the extracted wires. Sign-off's slow corner
# scales every wire capacitance of this extraction by 1.12, so loads are repaired to
# 15% under their limit.
remove_fillers
global_route -start_incremental
repair_design -cap_margin 15

# A one-unit buffer that drives a long net gives a slew of over a nanosecond, where
# sign-off's timer read 0.2 to 0.3 ns more delay than the flow's, so such a buffer
# takes the four-unit cell.
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1" || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $input eq "NULL"} {
    continue
  }

  # an SRAM output has little load to spare, and keeps the small buffer
  set macro_driven 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro_driven 1
    }
  }
  if {!$macro_driven && [get_property [get_nets [$net getName]] capacitance] > $eco_buffer_load_max} {
    replace_cell [$inst getName] sg13g2_buf_4
    incr upsized
  }
}
puts "eco: $upsized small buffers on long nets upsized"
repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
join_fences

reroute_changed $before

filler_placement $fill_cells
connect_supplies
check_placement

# A net that the first round changed can be routed longer than its estimate, around a
# stack rather than along its channel, so loads are repaired once more on the routed wires.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/14_eco_routed.spef
read_spef $out_dir/14_eco_routed.spef
puts "eco: routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators
remove_fillers
global_route -start_incremental
set before [snapshot]
repair_design -cap_margin 15
join_fences
reroute_changed $before
filler_placement $fill_cells
connect_supplies
check_placement

extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/14_eco_end.spef
read_spef $out_dir/14_eco_end.spef
puts "eco: after"
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 14_eco
