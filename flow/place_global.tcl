source flow/load.tcl
load_stage 4_pdn

read_sdc $flow_sdc
source $rc_script
set_routing_layers -signal $min_route_layer-$max_route_layer

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
join_fences

# The soft blockages keep the placer out of the stack channels, so the registers at
# the SRAM pins landed beyond the stacks and their wires ran round the stack ends.
# A register whose D takes an SRAM output, or whose Q alone drives an SRAM input,
# goes beside that pin. Tie nets also reach the SRAMs, and they are left alone.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 3} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - [dbu [expr {$macro_halo + $register_offset}]]}]
    } else {
      set y [expr {[$box yMax] + [dbu [expr {$macro_halo + $register_offset}]]}]
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set pin [[$other getMTerm] getName]
      if {$inst eq $macro || [$inst findITerm SCD] eq "NULL" || [$inst getGroup] ne "NULL" || $pin ni {D Q}} {
        continue
      }
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "place global: $moved registers moved beside their SRAM pins"

save_stage 5_place_global
