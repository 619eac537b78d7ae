source flow/load.tcl
load_scenes 9_cts_repair

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The strips between the die edge and the corner stacks hold only a few tracks, and
# the wires from the stack channels crowded into them. Closed to the global router,
# they leave those wires to the inner ends of the channels.
# Each strip reaches over the macro's halo. The router cuts only the gcells that a
# region covers whole, and the gcell column across the macro's edge kept about nine
# tracks of the strip, into which it still threaded the west channel wiring.
set block [ord::get_db_block]
set die [$block getDieArea]
set reach [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] - [$die xMin] < [dbu [expr {$core_margin * 2}]]} {
    set strip [list [microns [$die xMin]] [microns [$box yMin]] [microns [expr {[$box xMin] + $reach}]] [microns [$box yMax]]]
  } elseif {[$die xMax] - [$box xMax] < [dbu [expr {$core_margin * 2}]]} {
    set strip [list [microns [expr {[$box xMax] - $reach}]] [microns [$box yMin]] [microns [$die xMax]] [microns [$box yMax]]]
  } else {
    continue
  }
  foreach layer [lrange $signal_layers 1 end] {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
  }
}

set reports $out_dir/route
file mkdir $reports
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# gcells left over capacity, which the route check counts
# the router writes later incremental reports over this one, so it is kept aside
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  file copy -force $reports/congestion.rpt $reports/congestion_first.rpt
  set stream [open $reports/congestion_first.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr overflow
    }
  }
  close $stream
}
set stream [open $reports/overflow.txt w]
puts $stream "overflow $overflow"
close $stream
puts "route global: $overflow gcells over capacity"

# diodes where a gate sees too much metal before its driver joins it
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/antenna_global.rpt
connect_supplies

# hold and setup on the global routes, rerouting what the repair touched
estimate_parasitics -global_routing
puts "route global: before repair"
report_scenes
global_route -start_incremental
repair_timing -setup -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
connect_supplies

estimate_parasitics -global_routing
puts "route global: after repair"
report_scenes
report_design_area

save_stage 10_route_global
