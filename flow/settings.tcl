# design and inputs
set design kilrush_prc
set netlist build/synth/kilrush_prc.v
set flow_sdc build/synth/kilrush_prc.sdc
set out_dir build/flow
if {[info exists ::env(FLOW_NETLIST)]} { set netlist $::env(FLOW_NETLIST) }
if {[info exists ::env(FLOW_SDC)]} { set flow_sdc $::env(FLOW_SDC) }
if {[info exists ::env(FLOW_OUT)]} { set out_dir $::env(FLOW_OUT) }

# kit views
# the technology and cell LEFs are the flow platform's, because sign-off reads those
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_lefs {}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
  lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typical_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds {}
foreach master $sram_masters {
  lappend sram_gds $kit/sg13g2_sram/gds/$master.gds
}
set rc_script $platform/setRC.tcl
set extraction_rules $platform/IHP_rcx_patterns.rules
set layer_map $platform/sg13g2.map
set site CoreSite

# floorplan
set held_cell_pattern {*.u_cell}
set die_width 2904.0
set die_height 1936.0
if {[info exists ::env(FLOW_DIE)]} { lassign $::env(FLOW_DIE) die_width die_height }
set core_margin 10.0
set corridor_x0 [expr {$die_width / 3.0}]
set corridor_x1 [expr {2.0 * $die_width / 3.0}]
set macro_channel 60.0
set macro_halo 5.0

# stacks from the core corner outwards, each entry a list of instance patterns
set stacks {
  nw {R0 {*u_line_buffer*u_set0_ram*}}
  sw {MX {*u_line_buffer*u_set1_ram*}}
  ne {R0 {*u_tile_crc*u_sig_ram*}}
  se {MX {*u_region_tracker*u_trk_ram* *u_gain_table*u_gt_ram*}}
}

# placement regions
set bus_band_height 40.0
set bus_stage_patterns {
  bus_stage1 {u_bus_pipe*stage1_q*}
  bus_stage2 {u_bus_pipe*stage2_q*}
}
set switch_site_size 100.0
set switch_pattern {u_clocks*}
set lane_pattern {g_lane\[%d\]*u_seam*}
set output_strip_width 120.0
set lane_density 0.71
if {[info exists ::env(FLOW_LANE_DENSITY)]} { set lane_density $::env(FLOW_LANE_DENSITY) }
set lane_region_gap 10.0
set routing_keepout 80.0

# pins: N and S use both vertical layers, E and W the horizontal one
set pin_layers_ns {Metal2 Metal4}
set pin_layer_ew Metal3
set pins_north_host {host_data* host_valid host_sof host_ready clk_vid}
set pins_south_readback {rb_data* rb_valid rb_sof rb_ready clk_core_rb}
set pins_east {px_data* px_valid px_sof px_sol px_rate* px_ready clk_core_px}
set pins_west {scan_in* ring_in_data* ring_in_valid ring_in_sop rst_ring_n clk_ring rst_vid_n rst_core_n
  clk_osc rate_sel test_mode scan_clk scan_en ring_out_data* ring_out_valid ring_out_sop scan_out*}
set bus_width 152

# routing layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_route_layer Metal2
set max_route_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set grid_layers {Metal1 Metal5 TopMetal1}
set rail_width 0.44
set strap_m5_width 2.0
set strap_m5_pitch 60.48
set strap_tm1_width 2.2
set strap_tm1_pitch 60.0
set strap_tm1_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 12.0

# chip straps on TopMetal2 that feed the block: one VDD and VSS pair each 400 um, pairs
# centred 200 um above the south core edge, nets 10 um either side of the pair centre
set chip_strap_pitch 400.0
set chip_strap_first 200.0
set chip_strap_offset 10.0
set power_sources_file signoff/power_sources.toml

# scan
set scan_chains 40
set scan_chain_max 1200
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_lgcp_1 sg13g2_slgcp_1
}
set scan_domains {clk_core clk_vid clk_osc clk_ring}
set synchronizer_patterns {*_sync.stage* *_reset.stage*}

# placement
set place_density 0.70
if {[info exists ::env(FLOW_PLACE_DENSITY)]} { set place_density $::env(FLOW_PLACE_DENSITY) }
set register_offset 4.0
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
set utilization_start_max 0.62
set utilization_placed_max 0.70
set region_density_max 0.85

# clock trees
set clock_buffer sg13g2_buf_16
set gate_driver sg13g2_buf_16
set forwarded_buffer sg13g2_buf_4
set delay_buffer sg13g2_buf_4
set delay_buffer_step 0.12
set delay_target_offset 0.1
set slot_cell sg13g2_dlygate4sd1_1
set slot_tie_cell sg13g2_tielo
set tree_buffers {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8
# a tree's sinks are split at a gap at least this wide, such as a macro between them
set split_gap_um 40
set tree_rule root_only
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set core_root_pin {u_clocks.u_core_mux.u_out_nand.u_cell/Y}
set bus_root_pin {u_clocks.u_vid_mux.u_out_nand.u_cell/Y}
set leg_ports {clk_vid clk_osc}
set other_clock_ports {clk_ring scan_clk}
set forwarded_ports {clk_core_rb clk_core_px}
set trunk_levels 2
set bus_pattern {u_bus_pipe*stage[12]_q*}
set scan_clock_port scan_clk
set short_tree_muxes {u_vid_mux u_osc_mux u_ring_mux}

# timing after the tree: every mode at the slow and fast corners
set flow_modes {high_rate low_rate scan_shift}
set flow_corners {slow fast}
# sign-off's extraction at the fast corner reads hold about 0.06 ns worse than the flow's
set hold_margin 0.15

# ECO on the extracted routed layout: the flow still reads setup about 0.04 ns better than
# sign-off, and hold about 0.05 ns worse
set eco_setup_margin 0.06
set eco_hold_margin 0.03
set eco_buffer_load_max 0.15

# clock balance on the routed tree: the slot cells, all of one footprint, with the delay
# that each adds at the slow corner when a branch is put behind it
set balance_modes {high_rate low_rate}
set balance_spread 0.30
set balance_rounds 3
set balance_slot_cells {sg13g2_buf_4 0.13 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.32}

# routing
set layer_adjustments {Metal2 0.25 Metal3 0.2 Metal4 0.05 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# timing by mode, slow corner
set mode_sdc_dir constraints
if {[info exists ::env(FLOW_MODE_SDC_DIR)]} { set mode_sdc_dir $::env(FLOW_MODE_SDC_DIR) }
set main_mode high_rate
set placed_wns_min -0.40
