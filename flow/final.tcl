source flow/load.tcl
load_scenes 14_eco

# views for sign-off and hand-off, written before extraction
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v
foreach mode $flow_modes {
  set_mode $mode
  write_sdc $out_dir/final_$mode.sdc
}

# nets with pins but no wire
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "final: [$net getName] has no wire"
    }
  }
}

# extracted timing of every scene
use_kit_via_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_scenes

set summary [open $out_dir/final_timing.txt w]
puts $summary "unrouted $unrouted"
foreach scene [sta::scenes] {
  regexp {^(.*)_([a-z]+)$} [$scene name] -> mode corner
  foreach {check min_max} {setup max hold min} {
    puts $summary [format "%s %s %s %.4f %.4f" $check $mode $corner \
      [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e9}]]
  }
}
close $summary
