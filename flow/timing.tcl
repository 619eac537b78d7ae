source flow/load.tcl
load_stage 7_place_detail

set mode $::env(FLOW_MODE)
read_sdc $mode_sdc_dir/$mode.sdc
source $rc_script
estimate_parasitics -placement

set reports $out_dir/timing
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/$mode.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$mode.electrical

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# failing endpoints by unit, with the worst path of each
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set plain [string map {\\ {}} $endpoint]
  if {[string first / $plain] < 0} {
    set unit ports
  } elseif {![regexp {^(g_lane\[\d+\]\.[^./]+|[^./]+)\.} $plain -> unit]} {
    set unit top
  }
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack $endpoint [get_full_name [get_property $path startpoint]]]
  }
  dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
}

set summary [open $reports/$mode.units w]
puts $summary [format "%-28s %9s %10s  %s" unit endpoints worst_ns "worst path"]
set rows {}
dict for {unit entry} $units {
  lappend rows [list $unit {*}$entry]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row unit count slack endpoint startpoint
  puts $summary [format "%-28s %9d %10.3f  %s -> %s" $unit $count $slack $startpoint $endpoint]
}
close $summary

set line [format "%-12s wns %8.3f ns  tns %10.3f ns  failing endpoints %d" $mode \
  [expr {$wns * 1e9}] [expr {$tns * 1e9}] [expr {[llength $rows] ? [tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] : 0}]]
puts $line
set out [open $reports/$mode.wns w]
puts $out $line
close $out

if {$mode eq $main_mode && $wns * 1e9 < $placed_wns_min} {
  puts [format "timing: %s misses the placed limit, WNS %.3f ns against %.2f ns" $mode [expr {$wns * 1e9}] $placed_wns_min]
  exit 2
}
