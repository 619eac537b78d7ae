# clk_core at the switch output
# The generated clock is combinational so that its source latency is traced through the leg's clock gate
# and NANDs only, never through the enable or kill registers.
set switch_out [get_pins *u_switch.u_out_nand.u_cell/Y]
create_generated_clock -name clk_core -combinational -source [get_ports $core_master] -master_clock $core_master $switch_out

# forwarded clocks
create_generated_clock -name clk_core_px -source $switch_out -master_clock clk_core -divide_by 1 [get_ports clk_core_px]
create_generated_clock -name clk_core_rb -source $switch_out -master_clock clk_core -divide_by 1 [get_ports clk_core_rb]
