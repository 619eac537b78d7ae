include = ["signoff/kilrush_prc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# a flat block of about 100,000 cells and 12 SRAMs
patience = 2

# the routed layout; an early layout can stand in with -D final=PATH
[vars]
final = "build/flow/final"

[files]
synth = "build/synth/kilrush_prc.v"
def = "$final.def"
gds = "$final.gds"

# modes, main one first
[[mode]]
name = "high_rate"
sdc = ["constraints/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc = ["constraints/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# The kit's density rules are judged on the chip, whose TopMetal2 straps and fill lie
# over the block and set every window's density. The block's own fill on Metal1 to
# TopMetal1 stays in the GDS, where the main rules and LVS still judge it.
[decks]
density = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# crossings, mode-specific entries first
[[crossing]]
scheme = "other"
modes = ["low_rate"]
from = ["host_data", "host_valid", "host_sof"]
reason = "the host port is not accepted in low-rate mode: host_ready is 0 and the core's host guard is off, so no host word is loaded"

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["rst_vid_n", "rst_core_n", "rst_ring_n"]
reason = "test mode takes each reset straight from its port past the synchronizer, and the tester holds the resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "asynchronous rate select from the host, synchronized by each switch leg and by the core on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_switch.vid_ack", "u_clocks.u_switch.vid_on", "u_clocks.u_switch.vid_idle", "u_clocks.u_switch.osc_grant", "u_input.vid_hold"]
reason = "the switch legs pass their token and state to each other, and the core holds the vid leg, through two-flop synchronizers on the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_loss.vid_count[2]", "u_clocks.u_loss.vid_lost"]
reason = "the loss detector samples a slow clk_vid count on clk_osc, and the core samples the loss, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cfg_handshake.req", "u_ring.u_gt_handshake.req", "u_ring.u_trk_handshake.req", "u_ring.u_status_handshake.req", "u_ring.cfg_ack", "u_ring.gt_ack", "u_ring.trk_ack", "u_ring.status_ack_q"]
reason = "four-phase requests and acknowledges between the register ring and the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_lost_sync.stage2_q", "u_clocks.u_core_on_vid_sync.stage2_q", "u_region_tracker.sweep_busy"]
reason = "live status bits, synchronized into the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold_frame_rows", "u_ring.cfg_hold_age_t", "u_ring.cfg_hold_class_w", "u_ring.cfg_hold_gt_open", "u_ring.gt_hold_write", "u_ring.gt_hold_addr", "u_ring.gt_hold_data", "u_ring.trk_hold_addr", "u_ring.gt_core_rdata_q", "u_ring.trk_core_rdata_q", "u_ring.status_hold_events", "u_ring.status_hold_frames"]
reason = "words held steady while their request is up, and loaded on the other side only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_clocks.u_loss.vid_lost"]
to = ["u_input.host_enable", "u_input.host_ready", "u_input.vid_hold"]
reason = "a clk_vid loss clears the core's host guard at once through its asynchronous clear, and the guard is set again only from synchronized switch state"

[[crossing]]
scheme = "reset"
from = ["rst_vid_n", "rst_core_n", "rst_ring_n", "u_clocks.u_loss.vid_lost"]
reason = "asserted asynchronously and released through a two-flop synchronizer on each clock it resets; a clk_vid loss also clears the vid leg's synchronizer"

# scan is stitched by the back end
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement"

[power]
workload = "test=workload,seed=1"
mode = "high_rate"
# The feed points, where the chip's TopMetal2 straps (a VDD and VSS pair every 400 um of height, the
# first pair centred 200 um above the south core edge) cross the block's TopMetal1 straps of the same
# net, are in the included power_sources.toml, which make power-sources writes from the grid.

# port budgets in shift, on scan_clk; the functional ports keep their own figures
[[timing.port]]
name = ["scan_in*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["bus_in*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["bus_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["host_*", "px_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["rb_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ring_*"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# hand-off views of the release layout, held to the ones that make views builds
[[rebuilt]]
committed = "views/kilrush_prc.lef"
built = "build/flow/views/kilrush_prc.lef"

[[rebuilt]]
committed = "views/kilrush_prc_*.lib"
built = "build/flow/views/kilrush_prc_*.lib"
