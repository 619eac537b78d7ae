source flow/load.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]

# pin order table
set pin_order_file flow/pin_order.csv
set stream [open $pin_order_file]
set rows {}
set header {}
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[string trim $line] eq {} || [string match #* $line]} {
    continue
  }
  if {$header eq {}} {
    set header $line
    if {$header ne "port,edge,layer,order,offset_um"} {
      error "pins: $pin_order_file:$line_number is not the header port,edge,layer,order,offset_um"
    }
    continue
  }
  set fields [split $line ,]
  lassign $fields port edge layer order offset
  if {[llength $fields] != 5 || $edge ni {north south east west} || [$tech findLayer $layer] eq "NULL"
      || ![string is integer -strict $order] || ![string is double -strict $offset]} {
    error "pins: $pin_order_file:$line_number cannot be read: $line"
  }
  lappend rows [list $port $edge $layer $order $offset]
}
close $stream

# each edge numbered from 1 in the order of its offsets, inside the die
foreach edge {north south east west} {
  set length [microns [expr {$edge in {north south} ? [$die dx] : [$die dy]}]]
  set expected 1
  foreach row [lsort -real -index 4 [lsearch -all -inline -index 1 $rows $edge]] {
    lassign $row port edge layer order offset
    if {$order != $expected || $offset <= 0 || $offset >= $length} {
      error "pins: $port is number $order at $offset um on the $edge edge of $length um, expected number $expected inside it"
    }
    incr expected
  }
}

# every port once in the table, no other name
set listed [dict create]
foreach row $rows {
  set port [lindex $row 0]
  if {[dict exists $listed $port]} {
    error "pins: $port is listed twice in $pin_order_file"
  }
  if {[$block findBTerm $port] eq "NULL"} {
    error "pins: $pin_order_file lists $port, which is not a port"
  }
  dict set listed $port 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    error "pins: [$bterm getName] is not in $pin_order_file"
  }
}

# pins at their table offsets
foreach row $rows {
  lassign $row port edge layer order offset
  switch $edge {
    north { set location [list $offset [microns [$die yMax]]] }
    south { set location [list $offset [microns [$die yMin]]] }
    east { set location [list [microns [$die xMax]] $offset] }
    west { set location [list [microns [$die xMin]] $offset] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# place_pin snaps a pin to the nearest track, so an offset off the track grid would
# move the pin away from its table position without an error
foreach row $rows {
  lassign $row port edge layer order offset
  set bpins [[$block findBTerm $port] getBPins]
  if {[llength $bpins] == 0} {
    error "pins: $port has no pin"
  }
  set box [[lindex $bpins 0] getBBox]
  set along [expr {$edge in {north south} ? [$box xCenter] : [$box yCenter]}]
  if {$along != [dbu $offset]} {
    error "pins: $port placed at [microns $along] um along the $edge edge, the table gives $offset um"
  }
}

save_stage 2_pins
