source flow/load.tcl
load_stage 6_scan_stitch

read_sdc $flow_sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# port buffers, then slew, load and fanout, which gives scan_en its buffer tree
buffer_ports
repair_design

# setup on ideal clocks in the main mode
# cells are neither shrunk nor unbuffered, because the reset bypass of scan_shift runs
# through nets on which the main mode has slack to spare
repair_timing -setup -skip_size_down -skip_buffer_removal

# spare groups come after the repairs, and join_fences takes those in a seam lane into its fence
source flow/spares.tcl
join_fences

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns

save_stage 7_place_detail
