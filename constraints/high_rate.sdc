set constraints [file dirname [info script]]
source /opt/signoff/sdc.tcl

# port clocks
create_clock -name clk_vid -period 8.0 [get_ports clk_vid]
create_clock -name clk_osc -period 23.8 [get_ports clk_osc]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# functional mode: every root takes its own clock and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The osc leg is held off, so clk_core runs from clk_vid alone.
set_case_analysis 0 [get_pins *u_switch.u_osc_gate.u_cell/GCLK]

# The loss detector acts only on a stopped clk_vid, so its kill input on the vid leg is held inactive.
set_case_analysis 1 [get_pins *u_switch.u_vid_nand.u_cell/B]

set core_master clk_vid
source $constraints/core_clock.sdc

# uncertainty
set_clock_uncertainty -setup 0.24 [get_clocks {clk_vid clk_core clk_core_px clk_core_rb}]
set_clock_uncertainty -setup 0.714 [get_clocks clk_osc]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

source $constraints/environment.sdc

# host stream
set outside [at_mean_arrival clk_vid]
set_input_delay {*}$outside -max 3.6 [get_ports {host_data* host_valid host_sof}]
set_input_delay {*}$outside -min 0.0 [get_ports {host_data* host_valid host_sof}]
set_output_delay {*}$outside -max 3.6 [get_ports host_ready]
set_output_delay {*}$outside -min 0.0 [get_ports host_ready]

source $constraints/interfaces.sdc
source $constraints/asynchronous_inputs.sdc
source $constraints/scan_ports.sdc

# ring and core
# Configuration and status cross in both directions as held words behind synchronized requests,
# so only the wire is bounded.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# switch and loss detector
# The switch legs synchronize each other's state on their own falling edges, and the loss detector
# samples a clk_vid toggle on clk_osc and clears the host enable and the vid leg asynchronously.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_vid] -to [get_clocks clk_osc]
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_osc]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_osc] -to [get_clocks {clk_vid clk_core}]
set_false_path -hold -from [get_clocks clk_osc] -to [get_clocks {clk_vid clk_core}]
