source flow/settings.tcl

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_views
  read_db $::out_dir/$stage.odb
}

# a stage after the tree, timed in every mode at each corner; the constraints
# read the tree's latencies, so parasitics are estimated before they are read
proc load_scenes {stage {corners {}}} {
  if {$corners eq {}} {
    set corners $::flow_corners
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty $lib
    }
  }
  read_db $::out_dir/$stage.odb
  source $::rc_script
  set_routing_layers -signal $::min_route_layer-$::max_route_layer
  estimate_parasitics -placement

  set ::clock_tree_built 1
  foreach mode $::flow_modes {
    read_sdc -mode $mode $::mode_sdc_dir/$mode.sdc
  }
  foreach mode $::flow_modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
    }
  }
}

# worst setup and hold slack of each scene
proc report_scenes {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%-20s setup %8.3f ns tns %10.3f ns  hold %8.3f ns tns %10.3f ns" $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# the database is for the next stage, the DEF for open tools and sign-off
proc save_stage {stage} {
  write_db $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
}

# supplies, SRAM array and periphery on one VDD
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# cells that a step added inside a fence join its group, or the next legalization would
# push them out of it, and a bus band takes only cells wired to its own
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend fences [list $group $boxes [string match bus_stage* [$group getName]]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence group boxes band
      set inside 0
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside || ($band && ![wired_to $inst $group])} {
        continue
      }
      $group addInst $inst
      incr joined
      break
    }
  }
  puts "fences: $joined added cells joined the fence they stand in"
}

proc wired_to {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match bus_* [$bterm getName]]} {
        return 1
      }
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

# The platform's RC script sets the cut layers to a tenth of the kit's via resistance, a
# figure fitted for estimates before routing. Extraction of a routed layout takes the
# technology LEF's own values again, as sign-off's extraction does.
proc use_kit_via_resistance {} {
  set stream [open $::tech_lef]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  set layer {}
  set cut 0
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {[lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && $layer ne {} && [string is double -strict [lindex $words 1]]} {
          [$tech findLayer $layer] setResistance [lindex $words 1]
          puts "extraction: $layer [lindex $words 1] ohm a cut"
        }
      }
      END {
        set layer {}
        set cut 0
      }
    }
  }
}
