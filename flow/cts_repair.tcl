source flow/load.tcl
load_scenes 8_cts

set_dont_use $dont_use
puts "cts repair: before"
report_scenes

# slew, load and fanout after the tree, then setup and hold in every scene
repair_design
repair_timing -setup -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
join_fences

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "cts repair: after"
report_scenes
report_design_area

save_stage 9_cts_repair
