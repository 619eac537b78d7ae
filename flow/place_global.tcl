source flow/load.tcl
load_stage 4_pdn

read_sdc $flow_sdc
source $rc_script
set_routing_layers -signal $min_route_layer-$max_route_layer

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
join_fences

save_stage 5_place_global
