source flow/load.tcl
load_stage 11_route_detail

source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
use_kit_via_resistance

# both rate modes at the slow corner, as the clock report measures them
set ::clock_tree_built 1
foreach mode $balance_modes {
  read_sdc -mode $mode $mode_sdc_dir/$mode.sdc
}
foreach mode $balance_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
foreach mode $balance_modes {
  set_mode $mode
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
}

set block [ord::get_db_block]
file mkdir $out_dir/route

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc connect_held {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
  }
  foreach {object state} $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object state} $held {
    $object setDoNotTouch $state
  }
}

# each slot cell with the pin that it may clock and the register and SRAM clock pins
# below that pin
proc slots {} {
  set block [ord::get_db_block]
  set ::slot_node [dict create]
  set node_slot [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clk_core_slot_\d+$} [$inst getName]]} {
      continue
    }
    set property [odb::dbStringProperty_find $inst clock_slot_pin]
    if {$property eq "NULL" || $property eq ""} {
      error "clock balance: [$inst getName] names no pin"
    }
    set path [$property getValue]
    set node [[$block findInst [file dirname $path]] findITerm [file tail $path]]
    dict set ::slot_node $inst $node
    dict set node_slot $node $inst
  }
  set ::slot_pins [dict create]
  dict for {iterm late} $::late {
    set pin $iterm
    while {1} {
      if {[dict exists $node_slot $pin]} {
        dict lappend ::slot_pins [dict get $node_slot $pin] $iterm
        break
      }
      set driver [driver_of [$pin getNet]]
      if {$driver eq {}} {
        break
      }
      set inst [$driver getInst]
      if {[string match u_clocks* [$inst getName]]} {
        break
      }
      set pin [$inst findITerm A]
      if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK]
      }
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        break
      }
    }
  }
}

# the register clock pins with their late and early arrivals over both modes
proc measure {round} {
  global out_dir extraction_rules balance_modes
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out_dir/12_clock_balance_$round.spef
  read_spef $out_dir/12_clock_balance_$round.spef
  set ::late [dict create]
  set ::early [dict create]
  foreach mode $balance_modes {
    set_mode $mode
    foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![dict exists $::late $iterm] || $late > [dict get $::late $iterm]} {
        dict set ::late $iterm $late
      }
      if {![dict exists $::early $iterm] || $early < [dict get $::early $iterm]} {
        dict set ::early $iterm $early
      }
    }
  }
  set lates [dict values $::late]
  set earliest [tcl::mathfunc::min {*}[dict values $::early]]
  set ::latest [tcl::mathfunc::max {*}$lates]
  puts [format "clock balance: round %d, %d clk_core pins, late %.3f to %.3f ns, early from %.3f ns, skew %.3f ns" \
    $round [dict size $::late] [tcl::mathfunc::min {*}$lates] $::latest $earliest [expr {$::latest - $earliest}]]
}

set offsets [dict create]
foreach {cell offset} $balance_slot_cells {
  dict set offsets $cell $offset
}

# Each slot is left open, or takes the branch behind the cell that brings its late
# arrivals nearest into the window from the floor to the first round's latest. A branch
# past the latest counts ten times as much as one short of the floor.
set block [ord::get_db_block]
set made 0
set scale [dict create]
set applied [dict create]
for {set round 0} {$round < $balance_rounds} {incr round} {
  measure $round
  if {$round == 0} {
    set ceiling $latest
    set floor [expr {$latest - $balance_spread}]
  }
  slots
  set last_applied $applied
  set applied [dict create]
  set changed_nets {}
  set changes 0
  global_route -start_incremental
  dict for {inst pins} $slot_pins {
    set node [dict get $slot_node $inst]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set tie_net [$block findNet [$inst getName]_low]
    set current [[$inst getMaster] getName]
    if {$output ne "NULL" && [$node getNet] eq $output} {
      set shift_now [dict get $offsets $current]
    } else {
      set shift_now 0.0
      set current open
    }
    set lates [lmap iterm $pins {dict get $late $iterm}]
    set low [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]

    # A slot changed in the last round scales its cells' delays by what the change
    # gave against what was expected, because the delay depends on the branch's load.
    if {[dict exists $last_applied $inst]} {
      lassign [dict get $last_applied $inst] before expected
      if {abs($expected) > 0.03} {
        set ratio [expr {($mean - $before) / $expected}]
        dict set scale $inst [expr {min(2.0, max(0.5, [dict get $scale $inst] * $ratio))}]
      }
    }
    if {![dict exists $scale $inst]} {
      dict set scale $inst 1.0
    }
    set factor [dict get $scale $inst]
    set shift_now [expr {$shift_now * $factor}]
    set best open
    set best_shift [expr {-$shift_now}]
    set best_cost [expr {max(0.0, $floor - $low + $shift_now) + 10.0 * max(0.0, $high - $shift_now - $ceiling)}]
    dict for {cell offset} $offsets {
      set shift [expr {$offset * $factor - $shift_now}]
      set cost [expr {max(0.0, $floor - $low - $shift) + 10.0 * max(0.0, $high + $shift - $ceiling)}]
      if {$cost < $best_cost - 0.005} {
        set best $cell
        set best_shift $shift
        set best_cost $cost
      }
    }
    if {$best eq $current} {
      continue
    }
    dict set applied $inst [list $mean $best_shift]
    incr changes
    $inst setDoNotTouch 0
    if {$best eq "open"} {
      connect_held $node $input
      connect_held [$inst findITerm A] $tie_net
      $output setDoNotTouch 0
      [$inst findITerm X] disconnect
      odb::dbNet_destroy $output
      lappend changed_nets $input $tie_net
    } else {
      if {$best ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $best]
      }
      if {$current eq "open"} {
        set clock [$node getNet]
        set output [odb::dbNet_create $block clk_core_slot_net_$made]
        incr made
        $output setSigType CLOCK
        [$inst findITerm X] connect $output
        connect_held $node $output
        connect_held [$inst findITerm A] $clock
        $output setDoNotTouch 1
        lappend changed_nets $clock $tie_net
      }
      lappend changed_nets [[$inst findITerm A] getNet] $output
    }
    $inst setDoNotTouch 1
  }
  set counts [dict create open 0]
  dict for {inst node} $slot_node {
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [$node getNet] eq $output} {
      dict incr counts [[$inst getMaster] getName]
    } else {
      dict incr counts open
    }
  }
  puts [format "clock balance: round %d, floor %.3f ns, ceiling %.3f ns, %d slots changed, slots now %s" \
    $round $floor $ceiling $changes $counts]
  if {$changes == 0} {
    global_route -end_incremental
    break
  }

  # no cell moves, and only the nets of the changed slots are routed again
  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  connect_supplies
  detailed_route -output_drc $out_dir/route/balance_drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -verbose 1
}
measure $round

# A branch that a slot took past the first round's latest arrival, where its delay
# came out longer than its estimate, is let out of the slot again.
for {set pass 0} {$pass < 2} {incr pass} {
  slots
  set late_slots {}
  dict for {inst pins} $slot_pins {
    set node [dict get $slot_node $inst]
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$node getNet] ne $output} {
      continue
    }
    set high [tcl::mathfunc::max {*}[lmap iterm $pins {dict get $late $iterm}]]
    if {$high > $ceiling + 0.005} {
      lappend late_slots $inst
    }
  }
  puts [format "clock balance: %d slots past the latest arrival of %.3f ns let out" [llength $late_slots] $ceiling]
  if {[llength $late_slots] == 0} {
    break
  }
  set changed_nets {}
  global_route -start_incremental
  foreach inst $late_slots {
    set node [dict get $slot_node $inst]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set tie_net [$block findNet [$inst getName]_low]
    $inst setDoNotTouch 0
    connect_held $node $input
    connect_held [$inst findITerm A] $tie_net
    $output setDoNotTouch 0
    [$inst findITerm X] disconnect
    odb::dbNet_destroy $output
    $inst setDoNotTouch 1
    lappend changed_nets $input $tie_net
  }
  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  connect_supplies
  detailed_route -output_drc $out_dir/route/balance_drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -verbose 1
  incr round
  measure $round
}

set antennas [check_antennas -report_file $out_dir/route/balance_antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  connect_supplies
  detailed_route -output_drc $out_dir/route/balance_drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -verbose 1
  set antennas [check_antennas -report_file $out_dir/route/balance_antenna.rpt]
}
puts "clock balance: $antennas antenna violations"
save_stage 12_clock_balance
