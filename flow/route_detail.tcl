source flow/load.tcl
load_stage 10_route_global

source $rc_script
set clock_tree_built 1
read_sdc $mode_sdc_dir/$main_mode.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

set reports $out_dir/route
file mkdir $reports
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1

# a second round for what the router's own cure left
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  connect_supplies
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "route: $antennas antenna violations"

save_stage 11_route_detail
