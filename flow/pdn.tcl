source flow/load.tcl
load_stage 3_scan_swap

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails and TopMetal1 straps, which are the block pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset $strap_tm1_offset -spacing [expr {$strap_tm1_pitch / 2.0 - $strap_tm1_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' Metal4 supply pins
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -grid_over_boundary -starts_with GROUND
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}] -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps over the core are drawn here, because pdngen stops on a Metal5 layer
# parallel to the rails (PDN-0179) unless it joins them with vias along whole rows
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set strap_width [dbu $strap_m5_width]
set strap_via NULL
foreach via [$block getVias] {
  set fits 0
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {($layer eq "Metal5" && [$box getDY] == $strap_width)
        || ($layer eq "TopMetal1" && [$box getDX] == [dbu $strap_tm1_width])} {
      incr fits
    }
  }
  if {$fits == 2} {
    set strap_via $via
  }
}
if {$strap_via eq "NULL"} {
  error "pdn: no TopVia1 array for [microns $strap_width] um Metal5 straps"
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
      [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
  }
}
set pitch [dbu $strap_m5_pitch]
set straps 0
foreach net_name {VSS VDD} first_row {0 1} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set columns {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }

  # halfway between rails, so the via stacks on the rails keep their room
  for {set y [expr {[$core yMin] + $first_row * $row_height + $row_height / 2}]} \
      {$y + $strap_width < [$core yMax]} {incr y $pitch} {
    set pieces [list [list [$core xMin] [$core xMax]]]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y + $strap_width / 2 <= $y0 || $y - $strap_width / 2 >= $y1} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece left right
        if {$x0 > $left} {
          lappend cut [list $left [expr {min($right, $x0)}]]
        }
        if {$x1 < $right} {
          lappend cut [list [expr {max($left, $x1)}] $right]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece left right
      set joined 0
      foreach x $columns {
        if {$x > $left + [dbu $strap_tm1_width] && $x < $right - [dbu $strap_tm1_width]} {
          odb::dbSBox_create $swire $strap_via $x $y STRIPE
          incr joined
        }
      }
      if {$joined > 0} {
        odb::dbSBox_create $swire $metal5 $left [expr {$y - $strap_width / 2}] $right [expr {$y + $strap_width / 2}] STRIPE
        incr straps
      }
    }
  }
}
puts "pdn: $straps Metal5 straps over the core"

# every SRAM supply pin reaches a strap
set open 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[$mterm getName] has no net"
      incr open
    }
  }
}
if {$open > 0} {
  error "pdn: $open SRAM supply pins without a net"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
