source flow/settings.tcl

# The clk_core tree of the routed layout at the slow corner in one mode: its cells
# and area by part, the arrivals at each tap's registers, and the stage delays on
# the way to the latest and the earliest register. Written by make clock-tree-report
# into $out_dir/clock_tree_<mode>.txt.
set mode $::env(FLOW_MODE)
foreach file [list $out_dir/final.def $out_dir/final.spef $mode_sdc_dir/$mode.sdc] {
  if {![file readable $file]} {
    error "clock tree report: cannot read $file"
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $out_dir/final.def
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc $mode_sdc_dir/$mode.sdc
# arrivals without on-chip variation, as the clock report reads them
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
sta::find_timing
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set output [open $out_dir/clock_tree_$mode.txt w]

# cells by part of the tree, by the names that the tree stage gives them
set parts {
  {trunk clk_core_trunk_*}
  {{register taps and their trees} clk_core_tap_*}
  {{gate roots, taps and trees} clk_core_gates_*}
  {{branch buffers and trees below the gates} clk_core_branch_*}
  {{delay buffers} clk_core_delay_*}
  {{slot ties} clk_core_slot_*_tie}
  {slots clk_core_slot_*}
}
set counts [dict create]
set areas [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set part {}
  if {[$master getName] in $clock_gate_masters} {
    set part {clock gates}
  } else {
    foreach entry $parts {
      if {[string match [lindex $entry 1] $name]} {
        set part [lindex $entry 0]
        break
      }
    }
  }
  if {$part eq {}} {
    continue
  }
  # a slot whose input is on its tie is open; one in use stands in a branch
  if {$part eq "slots"} {
    set input [$inst findITerm A]
    set tied 0
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      foreach other [[$input getNet] getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $slot_tie_cell} {
          set tied 1
        }
      }
    }
    set part [expr {$tied ? "slots, open" : "slots in use"}]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict incr counts $part
  if {![dict exists $areas $part]} {
    dict set areas $part 0.0
  }
  dict set areas $part [expr {[dict get $areas $part] + $area}]
  dict incr masters "$part|[$master getName]"
}
puts $output "cells of the clk_core tree by part"
set total_count 0
set total_area 0.0
dict for {part count} $counts {
  set area [dict get $areas $part]
  set kinds {}
  dict for {key number} $masters {
    lassign [split $key |] key_part master
    if {$key_part eq $part} {
      lappend kinds "$master $number"
    }
  }
  puts $output [format "  %-44s %6d cells %10.1f um2  (%s)" $part $count $area [join $kinds {, }]]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts $output [format "  %-44s %6d cells %10.1f um2" total $total_count $total_area]

# the way from a register's clock pin up to the root: each driver with its input pin
proc chain_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set chain {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    set input {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getMTerm] getName] in {A CLK}} {
        set input $other
      }
    }
    lappend chain [list [string map {\\ {}} [$net getName]] $inst $input]
    if {$input eq {} || [string match $::core_root_pin "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"]} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# each register under the first register tap or gate tap on its way
set arrivals {}
set taps [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || $late > 1e3} {
    error "clock tree report: no clock arrival at [get_full_name $pin]"
  }
  set tap {}
  foreach step [chain_of $pin] {
    set net [lindex $step 0]
    if {[regexp {^clk_core_tap_\d+_\d+$} $net] || [regexp {^clk_core_gates_[a-z]+_\d+$} $net]} {
      set tap $net
    }
  }
  if {$tap eq {}} {
    set tap "(no tap)"
  }
  dict lappend taps $tap $late
  lappend arrivals [list $late $pin]
}
puts $output "\nlate arrivals at the slow corner in $mode by tap, ns"
puts $output [format "  %-34s %7s %7s %7s %7s %7s" tap registers earliest mean latest spread]
foreach tap [lsort -dictionary [dict keys $taps]] {
  set values [lsort -real [dict get $taps $tap]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $output [format "  %-34s %7d %7.3f %7.3f %7.3f %7.3f" $tap [llength $values] [lindex $values 0] $mean \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# stage by stage to the latest and the earliest register: each driver's arrival at
# its input and output, so that the cell's delay and the wire's after it show
proc late_at {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq {}} {
    error "clock tree report: no pin $name"
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || $late > 1e3} {
    error "clock tree report: no clock arrival at $name"
  }
  return $late
}
set arrivals [lsort -real -index 0 $arrivals]
foreach {label entry} [list latest [lindex $arrivals end] earliest [lindex $arrivals 0]] {
  lassign $entry late pin
  puts $output "\nstages to the $label register, [get_full_name $pin], slow corner, $mode, ns"
  puts $output [format "  %-40s %-26s %7s %7s %7s" driver cell input output wire]
  set steps [lreverse [chain_of $pin]]
  for {set index 0} {$index < [llength $steps]} {incr index} {
    lassign [lindex $steps $index] net inst input
    if {$input eq {}} {
      continue
    }
    set output_iterm {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output_iterm $other
      }
    }
    # the root's inputs are the rate modes' clock ports, which the report leaves out
    if {$index == 0} {
      set at_input {}
    } else {
      set at_input [format %.3f [late_at $input]]
    }
    set at_output [late_at $output_iterm]
    if {$index + 1 < [llength $steps]} {
      set next [lindex $steps [expr {$index + 1}] 2]
      set at_next [late_at $next]
    } else {
      set at_next $late
    }
    puts $output [format "  %-40s %-26s %7s %7.3f %7.3f" [string map {\\ {}} [$inst getName]] \
      [[$inst getMaster] getName] $at_input $at_output [expr {$at_next - $at_output}]]
  }
  puts $output [format "  %-40s %-26s %7.3f" register {} $late]
}
close $output
puts "clock tree report: $out_dir/clock_tree_$mode.txt written"
