# rate select and resets
# Each enters through a synchronizer of the clock it serves, or bypasses it straight to the reset pins
# in test mode, so only a bound on the wire is timed and hold does not apply.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rate_sel rst_vid_n rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rate_sel rst_vid_n rst_core_n rst_ring_n}]
