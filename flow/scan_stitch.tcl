source flow/load.tcl
load_stage 5_place_global
read_sdc $flow_sdc

set block [ord::get_db_block]

# position along a Hilbert curve over the die, so that a run of the order stays compact
proc hilbert {x y} {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_position {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set x [expr {int(1023.0 * (([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / [$die dx])}]
  set y [expr {int(1023.0 * (([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / [$die dy])}]
  return [hilbert $x $y]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_synchronizer {name} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# loads of a net, through buffers and delay cells
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_through_buffers $next]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# a net that now drives nothing loses its buffers and ties
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^sg13g2_(buf_|inv_|tie)} [[$inst getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_driver $input
  }
}

# clock tree and edge of every scan flop, from the functional constraints
set domain_of [dict create]
set falling [dict create]
foreach clock $scan_domains {
  if {[get_clocks -quiet $clock] eq {}} {
    puts "scan stitch: no clock $clock in $flow_sdc"
    continue
  }
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![is_scan_flop $inst] || [dict exists $domain_of $inst]} {
        continue
      }
      dict set domain_of $inst $clock
      dict set falling $inst [expr {$edge eq "fall"}]
    }
  }
}

set flops [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {![dict exists $domain_of $inst]} {
    dict set domain_of $inst unclocked
    dict set falling $inst 0
    incr unclocked
  }
  dict lappend flops [dict get $domain_of $inst] $inst
}
if {$unclocked > 0} {
  puts "scan stitch: warning, $unclocked scan flops have no clock of $scan_domains and get chains of their own"
}

# a synchronizer stage that feeds another stage may not end a chain
set early_stage [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || ![is_synchronizer [plain_name $inst]]} {
    continue
  }
  set prefix [file rootname [plain_name $inst]]
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    continue
  }
  foreach load [loads_through_buffers [$q getNet]] {
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [is_synchronizer [plain_name $other]]
        && [file rootname [plain_name $other]] eq $prefix} {
      dict set early_stage $inst 1
    }
  }
}
puts "scan stitch: [dict size $early_stage] synchronizer stages kept off chain ends"

# chains for each tree, as even as the limit and the count allow
set chains_of [dict create]
set used 0
dict for {domain members} $flops {
  set count [expr {([llength $members] + $scan_chain_max - 1) / $scan_chain_max}]
  dict set chains_of $domain $count
  incr used $count
}
if {$used > $scan_chains} {
  error "scan stitch: the trees need $used chains of at most $scan_chain_max flops, the block has $scan_chains"
}
for {} {$used < $scan_chains} {incr used} {
  set longest {}
  set length 0
  dict for {domain members} $flops {
    set average [expr {double([llength $members]) / [dict get $chains_of $domain]}]
    if {$average > $length && [dict get $chains_of $domain] < [llength $members]} {
      set longest $domain
      set length $average
    }
  }
  if {$longest eq {}} {
    break
  }
  dict incr chains_of $longest
}

# order by place, rising-edge flops first so that falling-edge ones end their chains
set chains {}
dict for {domain members} $flops {
  set ordered {}
  foreach edge {0 1} {
    set keyed {}
    foreach inst $members {
      if {[dict get $falling $inst] == $edge} {
        lappend keyed [list [curve_position $inst] $inst]
      }
    }
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend ordered [lindex $entry 1]
    }
  }
  set count [dict get $chains_of $domain]
  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    set last [expr {[llength $members] - 1}]
    if {[dict exists $early_stage [lindex $members $last]]} {
      set edge [dict get $falling [lindex $members $last]]
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        set candidate [lindex $members $other]
        if {![dict exists $early_stage $candidate] && [dict get $falling $candidate] == $edge} {
          break
        }
      }
      if {$other < 0} {
        error "scan stitch: a chain of $domain can only end on a synchronizer stage"
      }
      set members [lreplace $members $other $other [lindex $members $last]]
      set members [lreplace $members $last $last $candidate]
    }

    set y 0.0
    foreach inst $members {
      set y [expr {$y + [[$inst getBBox] yMin]}]
    }
    lappend chains [list [expr {$y / [llength $members]}] $domain $members]
  }
}
if {[llength $chains] != $scan_chains} {
  error "scan stitch: [llength $chains] chains made, the block has $scan_chains"
}

# chain k from scan_in[k] to scan_out[k], lowest chain on the lowest pins
set report [open $out_dir/scan_chains.txt w]
set index 0
foreach chain [lsort -real -index 0 $chains] {
  lassign $chain y domain members

  set port [$block findBTerm "$scan_in_port\[$index\]"]
  if {$port eq "NULL"} {
    error "scan stitch: no port $scan_in_port\[$index\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $port connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  # the tie and buffer that held the output low go
  set port [$block findBTerm "$scan_out_port\[$index\]"]
  if {$port eq "NULL"} {
    error "scan stitch: no port $scan_out_port\[$index\]"
  }
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_driver $old
  }
  $port connect $net

  puts $report "chain $index $domain [llength $members]"
  foreach inst $members {
    puts $report "  [plain_name $inst] [expr {[dict get $falling $inst] ? {fall} : {rise}}]"
  }
  puts "scan stitch: chain $index on $domain, [llength $members] flops"
  incr index
}
close $report

save_stage 6_scan_stitch
