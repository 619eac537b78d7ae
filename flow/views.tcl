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

# the first line names the generator; the committed views carry the project's own
proc restamp {path header {replace {}}} {
  set stream [open $path]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  if {![string match "*generated-by:*" [lindex $lines 0]]} {
    error "views: $path has no generator line to replace"
  }
  set text [join [lreplace $lines 0 0 $header] \n]
  foreach {old new} $replace {
    if {[string first $old $text] < 0} {
      error "views: $path has no line '$old'"
    }
    set text [string map [list $old $new] $text]
  }
  set stream [open $path w]
  puts $stream $text
  close $stream
}

# abstract for the chip's floorplan and router, once
if {$mode eq $main_mode && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  restamp $views/$design.lef "# abstract of $design, written by make views (flow/views.tcl) from the routed layout"
}

# The model would count the ports' driving cell into every input arc, so the mode's
# constraints are read with set_driving_cell left out; the chip's own drivers replace it.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $mode_sdc_dir/$mode.sdc
# the corners' RC extremes, as sign-off times them
read_spef $out_dir/[dict get {slow final_max.spef fast final_min.spef} $corner]

set lib $views/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib
restamp $lib "/* timing model of $design in $mode mode at the $corner corner, written by make views (flow/views.tcl) from the routed layout */" \
  [list "/* Early times stand in the groups with an sdf_cond. */" "/* early delays are in the arcs with an sdf_cond */"]
puts "views: $mode at the $corner corner written"
