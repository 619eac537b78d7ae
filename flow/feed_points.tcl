source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# the chip's TopMetal2 pairs, VDD below and VSS above each pair centre
set centres {}
for {set y [expr {[$core yMin] / double($dbu) + $chip_strap_first}]} {$y < [$core yMax] / double($dbu)} \
    {set y [expr {$y + $chip_strap_pitch}]} {
  lappend centres $y
}

set toml [open $out_dir/power_sources.toml w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} side {-1 1} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "feed points: no net $net_name"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      foreach centre $centres {
        set y [expr {$centre + $side * $chip_strap_offset}]
        if {$y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
          lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "feed points: no TopMetal1 strap of $net_name meets a chip strap"
  }
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "feed points: $net_name [llength $points] points on [llength $centres] chip straps"
}
close $toml
