set constraints [file dirname [info script]]
source /opt/signoff/sdc.tcl

# port clocks
create_clock -name clk_vid -period 8.0 [get_ports clk_vid]
create_clock -name clk_osc -period 23.8 [get_ports clk_osc]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# functional mode: every root takes its own clock and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The vid leg is held off, so clk_core runs from clk_osc alone while clk_vid may keep running.
set_case_analysis 0 [get_pins *u_switch.u_vid_gate.u_cell/GCLK]

set core_master clk_osc
source $constraints/core_clock.sdc

# uncertainty
set_clock_uncertainty -setup 0.24 [get_clocks clk_vid]
set_clock_uncertainty -setup 0.714 [get_clocks {clk_osc clk_core clk_core_px clk_core_rb}]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

source $constraints/environment.sdc
source $constraints/interfaces.sdc
source $constraints/asynchronous_inputs.sdc
source $constraints/scan_ports.sdc

# host stream
# The core accepts no host word in low-rate mode, and host_ready is held low, so the port is
# treated as asynchronous and only its wires are bounded.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {host_data* host_valid host_sof}]
set_false_path -hold -from [get_ports {host_data* host_valid host_sof}]
set_max_delay -ignore_clock_latency 8.0 -to [get_ports host_ready]
set_false_path -hold -to [get_ports host_ready]

# ring and core
# Configuration and status cross in both directions as held words behind synchronized requests,
# so only the wire is bounded.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# switch, loss detector and core
# The switch legs synchronize each other's state on their own falling edges, the loss detector samples
# a clk_vid toggle on clk_osc, and the core synchronizes the vid leg state and drives vid_hold into it.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_vid] -to [get_clocks {clk_osc clk_core}]
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks {clk_osc clk_core}]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks {clk_osc clk_core}] -to [get_clocks clk_vid]
set_false_path -hold -from [get_clocks {clk_osc clk_core}] -to [get_clocks clk_vid]
