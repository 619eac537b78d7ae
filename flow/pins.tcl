source flow/load.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# ports of each pattern in bit order
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list $name $bit]
      }
    }
    if {$found eq {}} {
      error "pins: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 $found] {
      lappend ports [lindex $entry 0]
    }
  }
  return $ports
}

# ports in a row along an edge, layers taken in turn
proc place_row {ports layers edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach port $ports {
    set position [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $position [microns [$die yMax]]] }
      south { set location [list $position [microns [$die yMin]]] }
      east { set location [list [microns [$die xMax]] $position] }
      west { set location [list [microns [$die xMin]] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# bus: one bit order at both edges, so each bit runs straight down the corridor
set bus_step [expr {($corridor_x1 - $corridor_x0) / $bus_width}]
set bus_start [expr {$corridor_x0 + $bus_step / 2.0}]
place_row [ports_of bus_in*] $pin_layers_ns north $bus_start $bus_step
place_row [ports_of bus_out*] $pin_layers_ns south $bus_start $bus_step

# host and readback just west of the corridor, clocks nearest to it
set host [ports_of $pins_north_host]
place_row $host $pin_layers_ns north [expr {$corridor_x0 - [llength $host] * $pin_pitch_side}] $pin_pitch_side
set readback [ports_of $pins_south_readback]
place_row $readback $pin_layers_ns south [expr {$corridor_x0 - [llength $readback] * $pin_pitch_side}] $pin_pitch_side

# east and west pins share the height between the stacks of their side
proc stack_gap {west} {
  set block [ord::get_db_block]
  set centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set low [[$block getCoreArea] yMin]
  set high [[$block getCoreArea] yMax]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {($west && [$box xMax] > $middle) || (!$west && [$box xMin] < $middle)} {
      continue
    }
    if {[$box yMin] > $centre} {
      set high [expr {min($high, [$box yMin])}]
    } else {
      set low [expr {max($low, [$box yMax])}]
    }
  }
  return [list [microns $low] [microns $high]]
}

foreach {edge patterns west} [list east $pins_east 0 west $pins_west 1] {
  set ports [ports_of $patterns]
  lassign [stack_gap $west] low high
  set step [expr {($high - $low) / ([llength $ports] + 1)}]
  place_row $ports [list $pin_layer_ew] $edge [expr {$low + $step}] $step
}

# every port has its pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no pin"
  }
}

save_stage 2_pins
