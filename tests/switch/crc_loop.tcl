source [file dirname [info script]]/load.tcl
read_mode

# the running CRC register and the nine-tile queue that feeds it at tile boundaries
proc registers {name} {
  set pattern [format {^u_tile_crc\.%s\[[0-9]+\]} $name]
  set found {}
  foreach cell [get_cells u_tile_crc.$name*] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set running [registers crc]
set queue [registers partial]
puts "crc: [llength $running] running and [llength $queue] queue registers"
if {[llength $running] != 32 || [llength $queue] != 256} {
  puts "crc: the CRC registers are not all found"
  exit 1
}

foreach {loop from} [list loop $running queue $queue] {
  set ends [find_timing_paths -from $from -to $running -path_delay max -group_path_count 1]
  if {[llength $ends] != 1} {
    puts "crc: no path from the $loop registers to the running CRC"
    exit 1
  }
  set end [lindex $ends 0]
  set line [format "crc %s %s %-5s slack %7.3f from %s to %s" $mode $corner $loop [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  report_checks -from $from -to $running -path_delay max -format full_clock_expanded -fields {fanout} -digits 3
  puts $line
}
puts "crc: done"
