source flow/settings.tcl

# one mode at one corner in each session, because a session with several corners
# loaded writes the slow corner's clock-to-output into the fast view
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set views $out_dir/views
file mkdir $views

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $out_dir/final.odb

# abstract for the chip's floorplan and router, once
if {$mode eq $main_mode && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# The model would count the ports' driving cell into every input arc, so the mode's
# constraints are read with set_driving_cell left out; the chip's own drivers replace it.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $mode_sdc_dir/$mode.sdc
read_spef $out_dir/final.spef

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $views/${design}_${mode}_$corner.lib
puts "views: $mode at the $corner corner written"
