source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# cells, macros, pins and fences, with the supply grid hidden so that the cells show
set resolution 2.0
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} {
  set resolution $::env(FLOW_PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(FLOW_PICTURE)
