source flow/load.tcl
load_stage 7_place_detail

read_sdc $flow_sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_cells {}
set trunk_nets {}

proc find_iterm {path} {
  set block [ord::get_db_block]
  set pin [file tail $path]
  set name [file dirname $path]
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return [$inst findITerm $pin]
    }
  }
  error "cts: no pin $path"
}

proc location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# held cells and nets are let go while a pin moves between them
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

proc move_to {iterms net} {
  foreach iterm $iterms {
    connect_held $iterm $net
  }
}

# a clock buffer at a point of the trunk, put on the nearest free site later by the
# legalizer
proc add_buffer {name input x y {output {}} {cell {}}} {
  set block [ord::get_db_block]
  if {$cell eq {}} {
    set cell $::clock_buffer
  }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$output eq {}} {
    set output [odb::dbNet_create $block $name]
  }
  $output setSigType CLOCK
  connect_held [$inst findITerm A] $input
  connect_held [$inst findITerm X] $output
  lappend ::trunk_cells $inst
  return $output
}

proc centre_of {objects} {
  set x 0
  set y 0
  foreach object $objects {
    lassign [location $object] object_x object_y
    incr x $object_x
    incr y $object_y
  }
  return [list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]]
}

# two buffers on the way from a start to an end point, one at the start and one
# halfway, with the first side of the turn taken across the edge of a pin
proc leg {name net loads start end {output {}} {first_cell {}}} {
  lassign $start start_x start_y
  lassign $end x y
  set across [expr {abs($x - $start_x)}]
  set along [expr {abs($y - $start_y)}]
  set length [expr {$across + $along}]
  set half [expr {$length / 2}]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set vertical_first [expr {$start_y <= [$die yMin] + [dbu 20] || $start_y >= [$die yMax] - [dbu 20]}]
  if {$vertical_first} {
    set first $along
  } else {
    set first $across
  }
  if {$half <= $first} {
    set fraction [expr {double($half) / max($first, 1)}]
    if {$vertical_first} {
      set middle [list $start_x [expr {round($start_y + ($y - $start_y) * $fraction)}]]
    } else {
      set middle [list [expr {round($start_x + ($x - $start_x) * $fraction)}] $start_y]
    }
  } else {
    set fraction [expr {double($half - $first) / max($length - $first, 1)}]
    if {$vertical_first} {
      set middle [list [expr {round($start_x + ($x - $start_x) * $fraction)}] $y]
    } else {
      set middle [list $x [expr {round($start_y + ($y - $start_y) * $fraction)}]]
    }
  }
  lappend ::trunk_nets $net
  set inner [add_buffer ${name}_0 $net $start_x $start_y {} $first_cell]
  lappend ::trunk_nets $inner
  set last [add_buffer ${name}_1 $inner {*}$middle $output]
  move_to $loads $last
  lappend ::trunk_nets $last
  puts [format "cts: %s %.0f um, buffers at %.0f %.0f and %.0f %.0f um" $name [microns $length] \
    [microns $start_x] [microns $start_y] [microns [lindex $middle 0]] [microns [lindex $middle 1]]]
  return $last
}

# The seam lane fences have done their work at placement. They are removed here,
# because the tree builder keeps new buffers out of a fence, which put leaf buffers
# hundreds of microns from the lane registers that they clock.
foreach group [$block getGroups] {
  if {[string match seam_lane* [$group getName]]} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Each clock gate goes to the centre of its registers, so that its branch starts
# beside it. The rows of the seam lanes spread a gate's registers over a millimetre.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_masters || [string match u_clocks* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [sinks_of $net]] == 0} {
    continue
  }
  lassign [centre_of [sinks_of $net]] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  incr moved
}
puts "cts: $moved clock gates moved to the centre of their registers"

# legs from the clock ports to the switch site
foreach port [concat $leg_ports $other_clock_ports] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [sinks_of $net]
  lassign [location $bterm] pin_x pin_y
  set start [list [expr {min(max($pin_x, [$core xMin]), [$core xMax])}] [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]]
  leg ${port}_leg $net $loads $start [centre_of $loads]
}

# switch output to the trunk and the two forwarded clocks
set root_iterm [find_iterm $core_root_pin]
set root_net [$root_iterm getNet]
set sinks [sinks_of $root_net]
set core_net [odb::dbNet_create $block clk_core_root]
$core_net setSigType CLOCK
move_to [list $root_iterm] $core_net
lappend trunk_nets $core_net

set forwarded {}
foreach port $forwarded_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq $root_net} {
    lappend forwarded [list $port {} $root_net $bterm]
  } else {
    # back from the port through its buffers to the one on the switch output
    set input {}
    while {$input eq {}} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] findITerm A]
        }
      }
      if {$driver eq {} || $driver eq "NULL" || [$driver getNet] eq "NULL"} {
        error "cts: $port is not driven from the switch output through buffers"
      }
      if {[$driver getNet] eq $root_net} {
        set input $driver
      }
      set net [$driver getNet]
    }
    lappend forwarded [list $port [list $input] {} $bterm]
    set sinks [lsearch -all -inline -not -exact $sinks $input]
  }
}

# An H-tree of equal branches over the core, in which each buffer drives the centres
# of its four quarters, down to the register taps. The root is two buffers, one for
# each half, because one buffer on the whole H was the slowest stage of the trunk.
set level {}
foreach dx {-1 1} side {west east} {
  set half_net [add_buffer clk_core_trunk_$side $core_net $centre_x $centre_y]
  lappend trunk_nets $half_net
  foreach dy {-1 1} {
    set label [expr {($dy + 1) + ($dx + 1) / 2}]
    set x [expr {$centre_x + $dx * [$core dx] / 4}]
    set y [expr {$centre_y + $dy * [$core dy] / 4}]
    lappend level [list [add_buffer clk_core_trunk_$label $half_net $x $y] $x $y \
      [expr {[$core dx] / 2}] [expr {[$core dy] / 2}] $label]
  }
}
for {set depth 2} {$depth <= $trunk_levels} {incr depth} {
  set next {}
  foreach node $level {
    lassign $node net x y width height label
    lappend trunk_nets $net
    set index 0
    foreach dy {-1 1} {
      foreach dx {-1 1} {
        set child_x [expr {$x + $dx * $width / 4}]
        set child_y [expr {$y + $dy * $height / 4}]
        set child_label ${label}_$index
        if {$depth == $trunk_levels} {
          set name clk_core_tap_$child_label
        } else {
          set name clk_core_trunk_$child_label
        }
        lappend next [list [add_buffer $name $net $child_x $child_y] $child_x $child_y \
          [expr {$width / 2}] [expr {$height / 2}] $child_label]
        incr index
      }
    }
  }
  set level $next
}
set taps $level

# registers to the nearest register tap, clock gates and SRAMs to the quadrant of the
# core that they stand in
set tap_loads [dict create]
set quadrant_gates [dict create]
foreach sink $sinks {
  lassign [location $sink] x y
  set master [[$sink getInst] getMaster]
  if {[$master getName] in $clock_gate_masters || [$master isBlock]} {
    set quadrant [expr {$y < $centre_y ? "south" : "north"}][expr {$x < $centre_x ? "west" : "east"}]
    dict lappend quadrant_gates $quadrant $sink
    continue
  }
  set best {}
  set best_distance {}
  foreach node $taps {
    lassign $node net node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  dict lappend tap_loads $best $sink
}

# Sinks split in two until there are count groups. A cut falls in the widest gap
# between sinks, on either axis, where that gap is at least split_gap_um wide and
# both halves still fill their groups with one to cap sinks each; otherwise it halves the
# sinks along the longer side of their box. Halving by count alone put the read-data
# registers of two SRAMs, in stack channels 250 um apart, on one leaf net, whose
# wire gave the registers a clock slew over the limit at the typical corner.
proc split_groups {sinks count {cap 0}} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set keyed {}
  foreach sink $sinks {
    lassign [location $sink] x y
    lappend keyed [list $x $y $sink]
  }
  set total [llength $keyed]
  set first [expr {$count / 2}]
  set balanced [expr {$total * $first / $count}]
  set low $balanced
  set high $balanced
  if {$cap > 0} {
    set low [expr {max($first, $total - ($count - $first) * $cap)}]
    set high [expr {min($total - ($count - $first), $first * $cap)}]
  }
  set best_gap [dbu $::split_gap_um]
  set best {}
  set spans {}
  foreach index {0 1} {
    set sorted [lsort -integer -index $index $keyed]
    lappend spans [expr {[lindex $sorted end $index] - [lindex $sorted 0 $index]}]
    for {set cut $low} {$cut <= $high} {incr cut} {
      set gap [expr {[lindex $sorted $cut $index] - [lindex $sorted [expr {$cut - 1}] $index]}]
      if {$gap >= $best_gap} {
        set best_gap $gap
        set best [list $index $cut]
      }
    }
  }
  if {$best eq {}} {
    set best [list [expr {[lindex $spans 0] >= [lindex $spans 1] ? 0 : 1}] $balanced]
  }
  lassign $best index cut
  set ordered {}
  foreach entry [lsort -integer -index $index $keyed] {
    lappend ordered [lindex $entry 2]
  }
  return [concat [split_groups [lrange $ordered 0 [expr {$cut - 1}]] $first $cap] \
    [split_groups [lrange $ordered $cut end] [expr {$count - $first}] $cap]]
}

# levels of drivers for a count of sinks, eight loads at most on each
proc tree_depth {count} {
  set depth 1
  while {$count > int(pow($::tree_cluster_size, $depth))} {
    incr depth
  }
  return $depth
}

# a tree of the given depth from a net to its sinks, each driver at the centre of
# the sinks below it and every branch as deep as the others, so that the arrivals
# stay together
proc fanout_tree {name net sinks depth cell} {
  set count [llength $sinks]
  if {$depth <= 1} {
    if {$count > $::tree_cluster_size} {
      error "cts: $count sinks on one driver of $name"
    }
    move_to $sinks $net
    return
  }
  set below [expr {int(pow($::tree_cluster_size, $depth - 1))}]
  set groups [expr {max(int(ceil(pow($count, 1.0 / $depth))), ($count + $below - 1) / $below)}]
  set groups [expr {min($groups, $count, $::tree_cluster_size)}]
  set index 0
  foreach group [split_groups $sinks $groups $below] {
    set child [add_buffer ${name}_$index $net {*}[centre_of $group] {} $cell]
    lappend ::tree_level_nets $child
    fanout_tree ${name}_$index $child $group [expr {$depth - 1}] $cell
    incr index
  }
}

# Each register tap drives a tree of its own registers, as shallow as their count
# allows. The tree builder's trees took six levels for 116 registers, and their taps
# came 0.2 to 0.4 ns after the gated registers, which padding cannot take back.
# Taps over a macro stack without a register near them are taken out again.
set tap_nets {}
set tree_level_nets {}
foreach tap $taps {
  set net [lindex $tap 0]
  if {![dict exists $tap_loads $net]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $driver]
    puts "cts: [$net getName] has no sinks and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    continue
  }
  set loads [dict get $tap_loads $net]
  fanout_tree [$net getName] $net $loads [tree_depth [llength $loads]] $gate_driver
  lappend tap_nets $net
  puts [format "cts: %s drives %d sinks on %d levels" [$net getName] [llength $loads] [tree_depth [llength $loads]]]
}

# The clock gates stand mostly in the seam lanes around the corridor, far from the
# trunk quarters. They take their own way from the switch output: one root for each
# quadrant beside the switch, which drives a gate tap for each 64 gates or fewer, so
# that two levels reach every gate. Roots at the centre of their taps loaded the
# switch's output gate with their wires, to a 1.4 ns slew.
set gate_taps {}
set gates_per_tap [expr {$tree_cluster_size * $tree_cluster_size}]
dict for {quadrant gates} $quadrant_gates {
  set groups [split_groups $gates [expr {([llength $gates] + $gates_per_tap - 1) / $gates_per_tap}]]
  set points {}
  foreach group $groups {
    lappend points [centre_of $group]
  }
  set root [add_buffer clk_core_gates_$quadrant $core_net $centre_x $centre_y]
  lappend trunk_nets $root
  set index 0
  foreach group $groups point $points {
    set net [add_buffer clk_core_gates_${quadrant}_$index $root {*}$point]
    dict set tap_loads $net $group
    lappend gate_taps $net
    puts [format "cts: %s drives %d clock gates and SRAM clocks" [$net getName] [llength $group]]
    incr index
  }
}

# The clock gates hang on trees of their own from the gate taps, all of one depth.
# Each gate then drives one buffer beside it, and that buffer a tree of the gate's
# registers, all of one depth again. The tree builder's own trees below the gates
# took four levels for the thirty registers of a seam lane row.
set gate_depth 1
foreach net $gate_taps {
  set gate_depth [expr {max($gate_depth, [tree_depth [llength [dict get $tap_loads $net]]])}]
}
set gates {}
set sram_pins {}
foreach net $gate_taps {
  lappend trunk_nets $net
  fanout_tree [$net getName] $net [dict get $tap_loads $net] $gate_depth $gate_driver
  foreach sink [dict get $tap_loads $net] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend sram_pins $sink
    } else {
      lappend gates [$sink getInst]
    }
  }
}
set branch_depth 1
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    set branch_depth [expr {max($branch_depth, [tree_depth [llength [sinks_of $net]]])}]
  }
}
set index 0
set gated_registers {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [sinks_of $net]] == 0} {
    continue
  }
  set registers [sinks_of $net]
  lappend gated_registers {*}$registers
  lappend tree_level_nets $net
  set branch [add_buffer clk_core_branch_$index $net {*}[location [$gate findITerm GCLK]]]
  lappend tree_level_nets $branch
  fanout_tree clk_core_branch_$index $branch $registers $branch_depth $gate_driver
  incr index
}
puts "cts: [llength $gates] clock gates on trees of depth $gate_depth, their registers on trees of depth $branch_depth"

foreach entry $forwarded {
  lassign $entry port loads output bterm
  if {$loads eq {}} {
    set end [location $bterm]
  } else {
    set end [centre_of $loads]
  }
  leg ${port}_leg $core_net $loads [list $centre_x $centre_y] $end $output $forwarded_buffer
}
if {[llength [sinks_of $root_net]] != 0} {
  error "cts: [llength [sinks_of $root_net]] sinks left on [$root_net getName]"
}

# clk_vid to the bus stages: a spine from the root mux at the centre to a tap in
# the middle of each band, equal north and south
set bus_iterm [find_iterm $bus_root_pin]
set bus_net [$bus_iterm getNet]
set spine_net [add_buffer clk_vid_spine $bus_net $centre_x $centre_y]
lappend trunk_nets $bus_net $spine_net
set band [dbu $bus_band_height]
set north_net [add_buffer clk_vid_band_north $spine_net $centre_x [expr {[$core yMax] - $band / 2}]]
set south_net [add_buffer clk_vid_band_south $spine_net $centre_x [expr {[$core yMin] + $band / 2}]]
set north {}
set south {}
foreach sink [sinks_of $bus_net] {
  set name [string map {\\ {}} [[$sink getInst] getName]]
  if {[string match *stage1_q* $name] && [string match $bus_pattern $name]} {
    lappend north $sink
  } elseif {[string match *stage2_q* $name] && [string match $bus_pattern $name]} {
    lappend south $sink
  }
}
if {[llength $north] == 0 || [llength $north] != [llength $south]} {
  error "cts: bus stages found with [llength $north] and [llength $south] flops"
}
move_to $north $north_net
move_to $south $south_net
puts "cts: bus spine to [llength $north] flops in the north band and [llength $south] in the south band"

# registers on the clk_vid mux's output itself behind a buffer of their own, because
# beside the spine their clock slew came to 158 ps at sign-off's typical corner
set local {}
foreach sink [sinks_of $bus_net] {
  set master [[[$sink getInst] getMaster] getName]
  if {$master ni $clock_gate_masters && ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    lappend local $sink
  }
}
if {[llength $local] > 0} {
  set local_net [add_buffer clk_vid_local $bus_net {*}[centre_of $local] {} $forwarded_buffer]
  move_to $local $local_net
  lappend trunk_nets $local_net
  puts "cts: [llength $local] other clk_vid sinks behind a buffer"
}

# trunk cells stay as built, and only the nets below them get trees
# trunk nets on double width and spacing, so their wire delay stays small
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach net $tree_level_nets {
  $net setDoNotTouch 1
}
connect_supplies
join_fences
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# nets to build: the taps, the band nets and the roots of the other trees, and
# every net behind a clock gate or an inverter below them
proc behind {nets} {
  set found {}
  set queue $nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach sink [sinks_of $net] {
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::clock_gate_masters && [[$sink getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
          set output [$inst findITerm X]
        }
      } else {
        continue
      }
      set next [$output getNet]
      if {$next ne "NULL" && $next ni $found && ![$next isDoNotTouch]} {
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

set roots [list $north_net $south_net]
foreach pin {u_clocks.u_ring_mux.u_out_nand.u_cell/Y u_clocks.u_osc_mux.u_out_nand.u_cell/Y} {
  lappend roots [[find_iterm $pin] getNet]
}
set tree_nets [lsort -unique [concat $roots [behind [concat $roots $tree_level_nets [list $bus_net]]]]]
set names {}
foreach net $tree_nets {
  lappend names [$net getName]
}
puts "cts: trees on [llength $names] nets"

clock_tree_synthesis -clk_nets $names -buf_list $tree_buffers -root_buf $clock_buffer \
  -sink_clustering_size $tree_cluster_size -apply_ndr $tree_rule
set_propagated_clock [all_clocks]

# The trees below the register taps are shallower than the way through a clock gate,
# and the SRAM clocks come early. Buffers go in front of each register tap until its
# registers arrive a little ahead of the gated registers on average, but no register
# of a tap later than the latest gated one, because the routed wires delay the taps'
# trees more than the estimate shows. The SRAM clocks are brought to the same time,
# because their read data takes most of the cycle (6.8 ns at the slow corner). A
# second round adds what the first fell short by.
proc clock_pins_below {net} {
  set pins {}
  foreach sink [sinks_of $net] {
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pins {*}[clock_pins_below [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend pins {*}[clock_pins_below [[$inst findITerm Y] getNet]]
    } else {
      lappend pins $sink
    }
  }
  return $pins
}

proc arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq {}} {
    error "cts: no timing pin for [[$iterm getInst] getName]"
  }
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc delay_count {target time} {
  return [expr {max(0, int(($target - $time) / $::delay_buffer_step + 0.5))}]
}

proc delay_chain {name iterm count} {
  set net [$iterm getNet]
  lassign [location $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer ${name}_$index $net $x $y {} $::delay_buffer]
    lappend ::tree_level_nets $net
  }
  move_to [list $iterm] $net
}

# each first branch of a register tap's tree is padded on its own, because the
# registers beside the stacks, which take the SRAM read data, came early within
# their tap
set tap_branches {}
foreach net $tap_nets {
  foreach sink [sinks_of $net] {
    set inst [$sink getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tap_branches [[$inst findITerm X] getNet]
    } elseif {$net ni $tap_branches} {
      lappend tap_branches $net
    }
  }
}

set padded 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set target [expr {[mean_arrival $gated_registers] - $delay_target_offset}]
  set sram_target $target
  set limit [tcl::mathfunc::max {*}[lmap pin $gated_registers {arrival $pin}]]
  set added 0
  foreach net $tap_branches {
    set registers [clock_pins_below $net]
    set tap_count 0
    if {[llength $registers] > 0} {
      set latest [tcl::mathfunc::max {*}[lmap pin $registers {arrival $pin}]]
      set tap_count [expr {min([delay_count $target [mean_arrival $registers]], \
        max(0, int(($limit - $latest) / $delay_buffer_step)))}]
      if {$tap_count > 0} {
        set driver [[[lindex [$net getITerms] 0] getInst] findITerm A]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] findITerm A]
          }
        }
        delay_chain clk_core_delay_$padded $driver $tap_count
        incr padded
        incr added $tap_count
      }
    }
  }
  foreach pin $sram_pins {
    set count [expr {min([delay_count $sram_target [arrival $pin]], max(0, int(($limit - [arrival $pin]) / $delay_buffer_step)))}]
    if {$count > 0} {
      delay_chain clk_core_delay_$padded $pin $count
      incr padded
      incr added $count
    }
  }
  puts [format "cts: gated registers at %.3f ns, %d delay buffers added in round %d" $target $added $round]
}

# In shift, scan_clk reaches every root through its test mux, and the clk_vid, clk_osc
# and clk_ring trees are about 1 to 2 ns shorter than the clk_core tree. Buffers on the
# scan_clk input of their test muxes bring their registers to the clk_core registers'
# mean arrival, so that the port registers of every tree shift together. The functional
# clocks do not pass these buffers.
proc tree_registers {net inverted} {
  set found {}
  foreach sink [sinks_of $net] {
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::clock_gate_masters && [[$sink getMTerm] getName] eq "CLK"} {
      lappend found {*}[tree_registers [[$inst findITerm GCLK] getNet] $inverted]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend found {*}[tree_registers [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[tree_registers [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      set pin [get_pins -quiet "[$inst getName]/[[$sink getMTerm] getName]"]
      if {$pin ne {} && [get_property $pin is_register_clock]} {
        lappend found [list $sink $inverted]
      }
    }
  }
  return $found
}

# mean delay from a root pin to its registers' clock pins
proc tree_delay {root} {
  set pin [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"]
  set registers [tree_registers [$root getNet] 0]
  set total 0.0
  foreach entry $registers {
    lassign $entry iterm inverted
    if {$inverted} {
      set start [get_property $pin arrival_max_fall]
    } else {
      set start [get_property $pin arrival_max_rise]
    }
    set total [expr {$total + [arrival $iterm] - $start}]
  }
  return [list [expr {$total / max(1, [llength $registers])}] [llength $registers]]
}

# the test mux input that scan_clk drives through its leg buffers
proc scan_input {mux} {
  set inst [[find_iterm u_clocks.${mux}.u_test_nand.u_cell/Y] getInst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $::scan_clock_port} {
          return $iterm
        }
      }
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_buf_* [[[$other getInst] getMaster] getName]]} {
          set driver [[$other getInst] findITerm A]
        }
      }
      if {$driver eq {}} {
        break
      }
      set net [$driver getNet]
    }
  }
  error "cts: no scan_clk input found on $mux"
}

# scan_clk as a clock of this session only, so that the test mux inputs have arrivals
create_clock -name scan_clk -period 40.0 [get_ports $scan_clock_port]
set_propagated_clock [get_clocks scan_clk]

set core_root [find_iterm $core_root_pin]
set core_input [scan_input u_core_mux]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  lassign [tree_delay $core_root] core_delay core_count
  set added 0
  foreach mux $short_tree_muxes {
    set root [find_iterm u_clocks.${mux}.u_out_nand.u_cell/Y]
    lassign [tree_delay $root] delay count
    set input [scan_input $mux]
    set offset [expr {[arrival $input] - [arrival $core_input]}]
    set needed [expr {$core_delay - $delay - $offset}]
    set buffers [delay_count $needed 0.0]
    puts [format "cts: %s tree %.3f ns over %d registers, clk_core tree %.3f ns, scan_clk %.3f ns later, %d buffers added" \
      $mux $delay $count $core_delay $offset $buffers]
    if {$buffers > 0} {
      delay_chain scan_clk_delay_${mux}_$round $input $buffers
      incr added $buffers
    }
  }
  puts "cts: $added scan_clk delay buffers added in round $round"
}

# A slot cell beside every row gate, every register tap branch and every SRAM clock,
# with its input on a low tie of its own and its output open. The clock balance on the
# routed tree puts an early branch behind its slot, with the slot's cell chosen for the
# delay, so that neither a cell nor the rest of the tree moves, and the clock net keeps
# its fanout because the slot's input takes the place of the branch's pin.
set slots 0
set slot_pins {}
foreach gate $gates {
  lappend slot_pins [$gate findITerm CLK]
}
foreach net $tap_branches {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend slot_pins [[$iterm getInst] findITerm A]
    }
  }
}
lappend slot_pins {*}$sram_pins
set slot_master [[ord::get_db] findMaster $slot_cell]
set tie_master [[ord::get_db] findMaster $slot_tie_cell]
foreach iterm $slot_pins {
  lassign [location $iterm] x y
  set inst [odb::dbInst_create $block $slot_master clk_core_slot_$slots]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set tie [odb::dbInst_create $block $tie_master clk_core_slot_${slots}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block clk_core_slot_${slots}_low]
  [$tie findITerm L_LO] connect $low
  [$inst findITerm A] connect $low
  odb::dbStringProperty_create $inst clock_slot_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach object [list $inst $tie $low] {
    $object setDoNotTouch 1
  }
  incr slots
}
puts "cts: $slots slot cells beside the row gates, register tap branches and SRAM clocks"

foreach net $tree_level_nets {
  $net setDoNotTouch 1
}
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}

connect_supplies
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set arrivals [lsort -real [lmap pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] \
  {get_property $pin arrival_max_rise}]]
puts [format "cts: clk_core registers from %.3f to %.3f ns at the placement estimate" [lindex $arrivals 0] [lindex $arrivals end]]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 8_cts
