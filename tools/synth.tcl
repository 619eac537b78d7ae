lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
file mkdir $out_dir

# slow corner, standard cells first since they set the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the technology, not the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# cell choice
# Flops are held to sg13g2_dfrbpq_1, which is swapped for its scan twin sg13g2_sdfrbpq_1 after the
# floorplan. Latches, clock gates, tri-states and delay cells come only from the RTL or the back end.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_* sg13g2_slgcp_*
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
}

# registers as written, so that sign-off pairs them with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the seam lanes and bus stages keep their boundaries, so that every one of
# their cells carries its instance path for the placement regions
set_keep_hierarchy -in_place prc_seam prc_bus_pipe

read_rtl -top kilrush_prc {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The clock structure and the clock gates are kit cells placed in the RTL as u_cell. They keep
# their form, so that matched pairs stay matched and an always-enabled gate is not removed.
set clock_cells [get_cells *.u_cell]
puts "clock cells held: [llength $clock_cells]"
set_dont_touch $clock_cells

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/kilrush_prc.v

# constraints for the back end, with the shared pieces written in
set constraints [file dirname $sdc]
set flat {}
foreach line [split [string trimright [read [open $sdc]]] \n] {
    if {[regexp {^set constraints } $line]} continue
    if {[regexp {^source \$constraints/(\S+)$} $line -> piece]} {
        append flat \n [string trimright [read [open $constraints/$piece]]] \n
    } else {
        append flat $line \n
    }
}
set copy [open $out_dir/kilrush_prc.sdc w]
puts -nonewline $copy $flat
close $copy

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing_paths.txt
report_self_check > $out_dir/self_check.txt

# area with every flop a scan flop
set scan_flop_area 63.504
set flops 0
set flop_area 0.0
set macro_count 0
set macro_area 0.0
set cell_count 0
set cell_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
        incr flops
        set flop_area [expr {$flop_area + $area}]
    }
}
set scan_area [expr {$cell_area + $flops * $scan_flop_area - $flop_area}]
set report [open $out_dir/area.txt w]
puts $report [format "%-34s %12d" "standard cells" $cell_count]
puts $report [format "%-34s %12.1f um2" "standard-cell area" $cell_area]
puts $report [format "%-34s %12d" "flops" $flops]
puts $report [format "%-34s %12.1f um2" "flop area" $flop_area]
puts $report [format "%-34s %12.1f um2" "standard-cell area with scan flops" $scan_area]
puts $report [format "%-34s %12d" "macros" $macro_count]
puts $report [format "%-34s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-34s %12.4f ns" "worst setup slack" [worst_slack -max]]
puts $report [format "%-34s %12.4f ns" "total negative slack" [total_negative_slack -max]]
close $report
puts [read [open $out_dir/area.txt]]
