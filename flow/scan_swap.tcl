source flow/load.tcl
load_stage 2_pins

set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findBTerm $scan_enable]
if {$enable eq "NULL"} {
  error "scan swap: no port $scan_enable"
}
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable connect $enable_net
}

# the scan twins have two pins more, so each flop is made anew under its own name
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master]]
  if {$twin eq "NULL"} {
    error "scan swap: no cell [dict get $scan_twins $master]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set held [$inst isDoNotTouch]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  $scan_inst setDoNotTouch $held
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict incr swapped $master
}

dict for {master count} $swapped {
  puts "scan swap: $count $master to [dict get $scan_twins $master]"
}

# nothing plain is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    error "scan swap: [$inst getName] is still [$master getName]"
  }
}

save_stage 3_scan_swap
