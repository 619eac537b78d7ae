source flow/settings.tcl

# targets in ns
set core_insertion_max 3.0
set core_mode_difference_max 0.3
set core_skew_max 0.6
set bus_insertion_max 2.7
set bus_skew_max 0.5
set clock_slew_max 0.150
set clock_modes {high_rate low_rate}
set clock_corners {slow typical fast}

set results $out_dir/clock
file mkdir $results

# One session measures one mode at one corner, as sign-off times them. The mode's
# constraints make clk_core from clk_vid in high_rate and from clk_osc in low_rate,
# so an arrival is the insertion from that port.
proc measure {mode corner} {
  global tech_lef cell_lef sram_lefs results mode_sdc_dir out_dir bus_pattern
  foreach file [list $out_dir/final.def $out_dir/final.spef $mode_sdc_dir/$mode.sdc] {
    if {![file readable $file]} {
      error "clock report: cannot read $file"
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach lib [set ::${corner}_libs] {
    read_liberty $lib
  }
  read_def $out_dir/final.def
  read_spef $out_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $mode_sdc_dir/$mode.sdc

  # insertion is the clock's arrival at the register without on-chip variation
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  sta::find_timing

  # the clk_core group holds the SRAM clock pins with the registers
  set output [open $results/${mode}_$corner.txt w]
  foreach {group clock pattern} [list core clk_core * bus clk_vid $bus_pattern] {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {![string match $pattern [get_full_name [$pin instance]]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $arrival] || ![string is double -strict $early] || $arrival > 1e3} {
        error "clock report: no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals $arrival $early
    }
    if {[llength $arrivals] == 0} {
      error "clock report: no $group registers on $clock in $mode"
    }
    set sorted [lsort -real $arrivals]
    set count [expr {[llength $arrivals] / 2}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $output [format "%s %d %.4f %.4f %.4f" $group $count [lindex $sorted 0] $mean [lindex $sorted end]]
  }
  # every register's clock pin at the typical corner, the corner of the slew limit
  if {$corner eq "typical"} {
    set worst 0
    set worst_pin {}
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "clock report: no clock slew at [get_full_name $pin]"
      }
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts $output [format "slew %d %.4f %s" $count $worst $worst_pin]
  }
  close $output
}

proc judge {name value limit} {
  set pass [expr {$value <= $limit}]
  puts [format "%-4s %-36s %7.3f ns  limit %.2f ns" [expr {$pass ? "PASS" : "FAIL"}] $name $value $limit]
  return $pass
}

# the judgement reads every session's figures, and a missing one fails
proc summary {} {
  global results clock_modes clock_corners
  set pass 1
  puts [format "%-10s %-8s %-6s %7s %9s %9s %9s %9s" mode corner group registers earliest mean latest skew]
  foreach corner $clock_corners {
    foreach mode $clock_modes {
      set file $results/${mode}_$corner.txt
      if {![file readable $file]} {
        puts "FAIL $mode $corner: not measured"
        set pass 0
        continue
      }
      set stream [open $file]
      while {[gets $stream line] >= 0} {
        if {[lindex $line 0] eq "slew"} {
          lassign $line group count worst pin
          set slews($mode) [list $count $worst $pin]
          continue
        }
        lassign $line group count earliest mean latest
        set figures($mode,$corner,$group) [list $count $earliest $mean $latest]
        puts [format "%-10s %-8s %-6s %7d %9.3f %9.3f %9.3f %9.3f" $mode $corner $group $count $earliest $mean $latest \
          [expr {$latest - $earliest}]]
      }
      close $stream
    }
  }
  foreach corner $clock_corners {
    set latest {}
    foreach mode $clock_modes {
      if {![file readable $results/${mode}_$corner.txt]} {
        continue
      }
      foreach group {core bus} {
        if {![info exists figures($mode,$corner,$group)]} {
          puts "FAIL $mode $corner: no $group registers"
          set pass 0
        }
      }
      if {![info exists figures($mode,$corner,core)] || ![info exists figures($mode,$corner,bus)]} {
        continue
      }
      lassign $figures($mode,$corner,core) count earliest mean late
      set pass [expr {[judge "clk_core insertion $mode $corner" $late $::core_insertion_max] && $pass}]
      set pass [expr {[judge "clk_core skew $mode $corner" [expr {$late - $earliest}] $::core_skew_max] && $pass}]
      lappend latest $late
      lassign $figures($mode,$corner,bus) count earliest mean late
      set pass [expr {[judge "bus insertion $mode $corner" $late $::bus_insertion_max] && $pass}]
      set pass [expr {[judge "bus skew $mode $corner" [expr {$late - $earliest}] $::bus_skew_max] && $pass}]
    }
    if {[llength $latest] == 2} {
      set difference [expr {abs([lindex $latest 0] - [lindex $latest 1])}]
      set pass [expr {[judge "clk_core rate modes apart $corner" $difference $::core_mode_difference_max] && $pass}]
    }
  }
  foreach mode $clock_modes {
    if {![info exists slews($mode)]} {
      puts "FAIL $mode typical: no clock slew measured"
      set pass 0
      continue
    }
    lassign $slews($mode) count worst pin
    puts [format "worst clock-pin slew of %d registers in %s at typical: %s" $count $mode $pin]
    set pass [expr {[judge "clock-pin slew $mode typical" $worst $::clock_slew_max] && $pass}]
  }
  if {!$pass} {
    puts "clock report: targets missed"
    exit 1
  }
  puts "clock report: every target met"
}

if {[info exists ::env(FLOW_MODE)]} {
  if {[catch {measure $::env(FLOW_MODE) $::env(FLOW_CORNER)} message]} {
    puts $message
    exit 1
  }
} else {
  summary
}
