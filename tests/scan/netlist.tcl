set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach size {512x64 256x32} {
  read_lef $srams/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(SCAN_DEF)

# fill cells only slow the simulation
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $::env(SCAN_NETLIST)
