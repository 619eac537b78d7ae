source [file dirname [info script]]/load.tcl

# OpenROAD drops the pulse-width checks of a clock once a set_max_delay names it after -from, so
# this session reads the mode without its path exceptions. They move no clock edge.
set exceptions_left_out 0
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command {}
  proc $command {args} {
    incr ::exceptions_left_out
  }
}
read_mode
puts "pulse: $mode at the $corner corner, $exceptions_left_out path exceptions left out"

set phase_limit 4.0
set period [get_property [get_clocks clk_core] period]

proc report_text {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

# early and late arrival of a clock's rising and falling edge at one pin
proc edge_arrivals {clock pin} {
  set text [report_text [list report_arrival $pin -digits 4]]
  set number {(-?[0-9.]+)}
  if {![regexp "\\($clock \\^\\) r $number:$number" $text -> rise_early rise_late]
      || ![regexp "\\($clock v\\) r \[-:\]+ f $number:$number" $text -> fall_early fall_late]} {
    puts "pulse: no arrival of $clock at [get_full_name $pin]"
    puts $text
    exit 1
  }

  # At the pins of the switch, report_arrival gives the early falling edge without the edge's own
  # time, so it is moved back behind the half period, which no latency here comes near.
  set half [expr {$::period / 2.0}]
  if {$fall_early < $half} {
    set fall_early [expr {$fall_early + $half}]
  }
  return [list $rise_early $rise_late $fall_early $fall_late]
}

# rows of a pulse-width table, worst first
proc pulse_rows {text} {
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin phase required width slack]} {
      lappend rows [list $pin $phase $required $width $slack]
    }
  }
  return $rows
}

proc print_row {point phase width required slack} {
  puts [format "pulse %s %s %-14s %-4s width %7.4f required %7.4f slack %7.4f" \
    $::mode $::corner $point $phase $width $required $slack]
}

# every register against the cells' and SRAMs' own limits
set library_text [report_text {report_check_types -min_pulse_width -max_count 4 -digits 4}]
puts $library_text
set rows [pulse_rows $library_text]
if {[llength $rows] == 0} {
  puts "pulse: no pulse-width check reported"
  exit 1
}
lassign [lindex $rows 0] pin phase required width slack
puts "pulse: worst register $pin"
print_row registers $phase $width $required $slack

# OpenROAD checks no pulse width at a driver pin, so the widths there are taken as its check takes
# them at a port: the shorter of the phase between the two early edges and that between the two late
# ones, which is what the reconvergence credit leaves when both edges share the whole path.
proc edge_widths {point clock pin} {
  lassign [edge_arrivals $clock $pin] rise_early rise_late fall_early fall_late
  set high [expr {min($fall_early - $rise_early, $fall_late - $rise_late)}]
  set low [expr {min($::period + $rise_early - $fall_early, $::period + $rise_late - $fall_late)}]
  puts "pulse: $clock at [get_full_name $pin], rise $rise_early:$rise_late ns, fall $fall_early:$fall_late ns"
  print_row $point high $high $::phase_limit [expr {$high - $::phase_limit}]
  print_row $point low $low $::phase_limit [expr {$low - $::phase_limit}]
}

edge_widths switch_output clk_core [get_pins *u_switch.u_out_nand.u_cell/Y]
foreach port {clk_core_px clk_core_rb} {
  edge_widths $port $port [sta::get_port_pin [get_ports $port]]
}

# The tool's own check at the forwarded clocks and at the clk_core sinks. Each is asked for half
# the period, which lists these pins ahead of every register's own limit, and the widths are then
# held to the phase limit.
set half_period [expr {$period / 2.0}]
set_min_pulse_width $half_period [get_clocks {clk_core_px clk_core_rb}]
set rows [pulse_rows [report_text {report_check_types -min_pulse_width -max_count 1000 -digits 4}]]
foreach port {clk_core_px clk_core_rb} {
  set found 0
  foreach row $rows {
    lassign $row pin phase required width slack
    if {$pin eq $port} {
      print_row ${port}_check $phase $width $phase_limit [expr {$width - $phase_limit}]
      incr found
    }
  }
  if {$found != 2} {
    puts "pulse: no check of both phases at $port"
    exit 1
  }
}

set_min_pulse_width $half_period [get_clocks clk_core]
set sink_text [report_text {report_check_types -min_pulse_width -verbose -digits 4}]
puts $sink_text
set sink {}
foreach row [pulse_rows [report_text {report_check_types -min_pulse_width -max_count 16 -digits 4}]] {
  if {[string first / [lindex $row 0]] > 0} {
    set sink $row
    break
  }
}
if {$sink eq {}} {
  puts "pulse: no clk_core sink in the check"
  exit 1
}
lassign $sink pin phase required width slack
puts "pulse: shortest clk_core phase at a register, $pin"
print_row core_sinks $phase $width $phase_limit [expr {$width - $phase_limit}]
puts "pulse: done"
