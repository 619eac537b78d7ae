set constraints [file dirname [info script]]
source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift: the test muxes give scan_clk to every root and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks low in shift.
set_case_analysis 0 [get_ports {clk_vid clk_osc clk_ring}]

# forwarded clocks, which carry scan_clk in shift
create_generated_clock -name clk_core_px -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports clk_core_px]
create_generated_clock -name clk_core_rb -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports clk_core_rb]

source $constraints/environment.sdc

# scan chains
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports
# Their registers shift on scan_clk, so they keep the functional budgets against it.
set_input_delay {*}$outside -max 4.4 [get_ports bus_in*]
set_input_delay {*}$outside -min 0.0 [get_ports bus_in*]
set_output_delay {*}$outside -max 4.0 [get_ports bus_out*]
set_output_delay {*}$outside -min 0.0 [get_ports bus_out*]
set_input_delay {*}$outside -max 3.6 [get_ports {host_data* host_valid host_sof px_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {host_data* host_valid host_sof px_ready}]
set_output_delay {*}$outside -max 3.6 [get_ports {host_ready px_data* px_valid px_sof px_sol px_rate*}]
set_output_delay {*}$outside -min 0.0 [get_ports {host_ready px_data* px_valid px_sof px_sol px_rate*}]
set_input_delay {*}$outside -max 3.2 [get_ports {rb_data* rb_valid rb_sof}]
set_input_delay {*}$outside -min 0.0 [get_ports {rb_data* rb_valid rb_sof}]
set_output_delay {*}$outside -max 3.2 [get_ports rb_ready]
set_output_delay {*}$outside -min 0.0 [get_ports rb_ready]
set_input_delay {*}$outside -max 20.0 [get_ports ring_in*]
set_input_delay {*}$outside -min 0.0 [get_ports ring_in*]
set_output_delay {*}$outside -max 20.0 [get_ports ring_out*]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out*]

source $constraints/asynchronous_inputs.sdc
