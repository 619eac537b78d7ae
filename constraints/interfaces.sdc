# frame-memory write bus
set outside [at_mean_arrival clk_vid]
set_input_delay {*}$outside -max 4.4 [get_ports bus_in*]
set_input_delay {*}$outside -min 0.0 [get_ports bus_in*]
set_output_delay {*}$outside -max 4.0 [get_ports bus_out*]
set_output_delay {*}$outside -min 0.0 [get_ports bus_out*]

# readback
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.2 [get_ports {rb_data* rb_valid rb_sof}]
set_input_delay {*}$outside -min 0.0 [get_ports {rb_data* rb_valid rb_sof}]
set_output_delay {*}$outside -max 3.2 [get_ports rb_ready]
set_output_delay {*}$outside -min 0.0 [get_ports rb_ready]

# pixels
set_input_delay {*}$outside -max 3.6 [get_ports px_ready]
set_input_delay {*}$outside -min 0.0 [get_ports px_ready]
set_output_delay {*}$outside -max 3.6 [get_ports {px_data* px_valid px_sof px_sol px_rate*}]
set_output_delay {*}$outside -min 0.0 [get_ports {px_data* px_valid px_sof px_sol px_rate*}]

# register ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 20.0 [get_ports ring_in*]
set_input_delay {*}$outside -min 0.0 [get_ports ring_in*]
set_output_delay {*}$outside -max 20.0 [get_ports ring_out*]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out*]
