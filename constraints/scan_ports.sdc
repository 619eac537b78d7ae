# scan ports in the functional modes
# The chains shift only with scan_en high, so here their ports carry nothing that is sampled. Once the
# chains are stitched the ports are bounded like asynchronous ones; before that they connect to nothing.
if {[llength [get_fanout -from [get_ports scan_in*] -endpoints_only]]} {
    # chain inputs, read only in shift
    set_max_delay -ignore_clock_latency 8.0 -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]

    # chain outputs, which show functional flops outside shift
    set_max_delay -ignore_clock_latency 8.0 -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}
