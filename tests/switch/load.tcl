source flow/settings.tcl

set layout_def $::env(SWITCH_DEF)
set layout_spef $::env(SWITCH_SPEF)
set mode $::env(SWITCH_MODE)
set corner $::env(SWITCH_CORNER)
foreach path [list $layout_def $layout_spef $mode_sdc_dir/$mode.sdc] {
  if {![file readable $path]} {
    puts "switch: $path cannot be read"
    exit 1
  }
}

# kit views of one corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $layout_def

# The constraints place the port budgets on the tree's mean latency, so they are read over
# placement estimates before the extracted parasitics, in the order of the flow's final stage.
proc read_mode {} {
  source $::rc_script
  set_routing_layers -signal $::min_route_layer-$::max_route_layer
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::mode_sdc_dir/$::mode.sdc
  read_spef $::layout_spef
}
