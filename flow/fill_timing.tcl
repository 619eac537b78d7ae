source flow/load.tcl

# The fill's effect on timing. The extraction that sign-off times sees no fill, so the
# fill is drawn into a copy of the routed database as the wires of one grounded net and
# extracted with the same rules. Grounded fill bounds floating fill from above: a
# floating shape couples a wire to ground only through its own capacitance to the other
# layers, in series.
#   FILL_STEP extract: writes final_fill.spef and final_fill.def into FILL_DIR
#   FILL_STEP time: times every mode at FLOW_CORNER with FILL_SPEF, one corner a session
#     as sign-off does, and writes FILL_DIR/FILL_NAME_FLOW_CORNER.txt
set fill_dir $::env(FILL_DIR)

if {$::env(FILL_STEP) eq "extract"} {
  load_stage final
  use_kit_via_resistance
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block FILL_GROUNDED]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set stream [open $fill_dir/fill_rects.txt]
  set count 0
  while {[gets $stream line] >= 0} {
    lassign $line name x1 y1 x2 y2
    # a special wire of odd width can't be written to DEF: such a side grows by 1 nm,
    # which makes the estimate larger, never smaller
    if {($x2 - $x1) % 2} { incr x2 }
    if {($y2 - $y1) % 2} { incr y2 }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      error "fill_timing: no layer $name"
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    incr count
  }
  close $stream
  if {$count == 0} {
    error "fill_timing: no fill rectangles read"
  }
  puts "fill_timing: $count fill rectangles drawn on FILL_GROUNDED"
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $fill_dir/final_fill.spef
  write_def $fill_dir/final_fill.def
  puts "fill_timing: extracted"
  exit 0
}

set corner $::env(FLOW_CORNER)
set name $::env(FILL_NAME)
load_scenes final [list $corner]
read_spef $::env(FILL_SPEF)
set stream [open $fill_dir/${name}_$corner.txt w]
set timed 0
foreach scene [sta::scenes] {
  regexp {^(.*)_([a-z]+)$} [$scene name] -> mode scene_corner
  puts $stream [format "%s %s %s setup %.4f hold %.4f" $name $mode $scene_corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  incr timed
}
if {$timed != [llength $flow_modes]} {
  error "fill_timing: $timed scenes timed, expected [llength $flow_modes]"
}
close $stream
puts "fill_timing: $name at the $corner corner timed"
