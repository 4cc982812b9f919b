include = ["signoff/cvf_top.limits.toml", "signoff/cvf_top.bumps.toml"]
design = "design.json"

# Top build folder and flow variant, for a run on another build of the top
# The third routed ECO round's final database is the top that is signed off.
[vars]
top_work = "build/top"
top_variant = "eco3"

[files]
synth = "$top_work/results/asap7/cvf_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/cvf_top/$top_variant/6_final.odb"
gds = "$top_work/results/asap7/cvf_top/$top_variant/6_final.gds"

# The func constraints count each data port group from its port registers,
# inside the slices too, and read the slices' insertion delay from their views.
[[mode]]
name = "func"
sdc = ["flow/top/cvf_top.sdc"]
vars = { CVF_SLICE_VIEWS = "$top_work/slice" }

[[mode]]
name = "shift"
sdc = ["flow/top/cvf_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["views/sram/fakeram_256x64_model.v"]

[[macro]]
name = "cvf_pll"
lef = "views/pll/cvf_pll.lef"
lib = { slow = "views/pll/cvf_pll_ss.lib", typical = "views/pll/cvf_pll_tt.lib", fast = "views/pll/cvf_pll_ff.lib" }
model = ["views/pll/cvf_pll_model.v"]

[[macro]]
name = "cvf_slice"
lef = "$top_work/slice/cvf_slice.lef"
gds = "$top_work/slice/cvf_slice.gds"
lib = { slow = "$top_work/slice/cvf_slice_slow.lib", typical = "$top_work/slice/cvf_slice_typical.lib", fast = "$top_work/slice/cvf_slice_fast.lib" }

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Ready outputs, timed like their data ports
[[timing.port]]
name = "cur_ready"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "hist_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan ports in func, timed only so that the flow buffers them
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.05]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.01]

# Every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan chains stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
stage = "layout"
reason = "the flow swaps every top flop but the reset synchronizers' for a scan flop after the floorplan and stitches the ring domain's flops to chain 16 and the fusion domain's to chain 17 by location; the RTL ties their outputs low and leaves their inputs unread"

# Clock-domain crossings

# Handshake and status levels
[[crossing]]
scheme = "synchroniser"
from = ["fuse_reset", "u_frame_ctrl.commit_ack", "u_frame_ctrl.commit_busy", "u_ring_node.commit_req"]
reason = "Each is a level that holds for several cycles of the receiving clock and passes its own bit of a two-stage cvf_sync. The fusion reset, the commit acknowledge and commit busy enter the ring domain through u_ring_node.u_fuse_sync, and the commit request enters the fusion domain through u_frame_ctrl.u_req_sync. Request and acknowledge form a four-phase handshake, so the acknowledge falls only after the fusion domain has seen the request fall."

# Raw resets
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.reset_meta"]
reason = "The ring reset port is asynchronous and reaches only the two stages of u_ring_reset_sync, which pass both its assertion and its release to the ring domain."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_fuse_reset_sync.reset_meta"]
reason = "The fusion reset port is asynchronous and reaches only the two stages of u_fuse_reset_sync, which pass both its assertion and its release to the fusion domain."

# PLL lock and fusion hold
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
to = ["u_fuse_reset_sync.reset_meta", "u_ring_node.u_fuse_sync.sync_meta"]
gated_by = ["u_ring_node.fuse_hold"]
reason = "LOCK is an asynchronous level that changes only when the PLL gains or loses lock. A low LOCK is a reset request beside rst_n and FUSE_HOLD into the two stages of u_fuse_reset_sync, and the same level reaches STATUS.LOCK through its own bit of u_ring_node.u_fuse_sync. FUSE_HOLD is listed because it can force the fusion reset request while LOCK is high."

[[crossing]]
scheme = "reset"
from = ["u_ring_node.fuse_hold"]
to = ["u_fuse_reset_sync.reset_meta"]
reason = "CTRL.FUSE_HOLD is a ring register that software sets while it changes the PLL dividers. It acts like rst_n and reaches only the two stages of u_fuse_reset_sync, which pass its assertion and release to the fusion domain."

# Commit frame number
[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.commit_frame_number"]
to = ["u_ring_node.commit_frame"]
gated_by = ["u_ring_node.u_fuse_sync.sync_stable"]
reason = "The fusion domain loads the frame number when it takes a commit and raises the acknowledge once the gate table has been sent. The ring node loads COMMIT_FRAME only when the acknowledge has passed u_ring_node.u_fuse_sync while its own request is still high. The number cannot change before the next commit is taken, and that needs a new request, which the ring node raises only after it has seen the acknowledge fall."

# Shadows into the active registers
# A shadow write is refused from CTRL.COMMIT until the acknowledge, and also
# while the fusion domain is still busy with a commit after a ring reset. The
# request rises one ring cycle after PENDING, so the shadows have been still
# for at least two ring cycles when u_frame_ctrl.u_req_sync passes it.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_trans"]
to = ["u_frame_ctrl.trans"]
gated_by = ["u_frame_ctrl.u_req_sync.sync_stable"]
reason = "TRANS is copied by the clock gate of the commit apply, which opens only in the cycle that takes a commit after the request has passed u_frame_ctrl.u_req_sync. Shadow writes are refused while the commit is pending, so the shadow is stable while it is copied."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_stripes_m1"]
to = ["u_frame_ctrl.stripes_m1"]
gated_by = ["u_frame_ctrl.u_req_sync.sync_stable"]
reason = "GEOM.STRIPES_M1 is copied by the clock gate of the commit apply, which opens only in the cycle that takes a commit after the request has passed u_frame_ctrl.u_req_sync. Shadow writes are refused while the commit is pending, so the shadow is stable while it is copied."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.gen_shift[*].word"]
to = ["u_frame_ctrl.shift"]
gated_by = ["u_frame_ctrl.u_req_sync.sync_stable"]
reason = "The stripe shifts SHIFT[k] are copied by the clock gate of the commit apply, which opens only in the cycle that takes a commit after the request has passed u_frame_ctrl.u_req_sync. Shadow writes are refused while the commit is pending, so every shift is stable while it is copied."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_rows_m1"]
to = ["u_frame_ctrl.rows_m1"]
gated_by = ["u_frame_ctrl.u_req_sync.sync_stable"]
reason = "GEOM.ROWS_M1 is copied by the clock gate of the commit apply, which opens only in the cycle that takes a commit after the request has passed u_frame_ctrl.u_req_sync. Shadow writes are refused while the commit is pending, so the shadow is stable while it is copied."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.gen_rot[*].word"]
to = ["u_frame_ctrl.rot"]
gated_by = ["u_frame_ctrl.u_req_sync.sync_stable"]
reason = "The six rotation terms are copied by the clock gate of the commit apply, which opens only in the cycle that takes a commit after the request has passed u_frame_ctrl.u_req_sync. Shadow writes are refused while the commit is pending, so every term is stable while it is copied."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_hist_en"]
to = ["u_frame_ctrl.hist_en"]
gated_by = ["u_frame_ctrl.u_req_sync.sync_stable"]
reason = "HIST_EN is loaded through an enable that is high only in the cycle that takes a commit after the request has passed u_frame_ctrl.u_req_sync. Shadow writes are refused while the commit is pending, so the bit is stable when it is loaded."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.gen_gate[*].word"]
to = ["bc_gt_data"]
gated_by = ["u_frame_ctrl.u_req_sync.sync_stable"]
reason = "The gate table is sent one entry a cycle, selected by the apply counter that starts when a commit is taken after the request has passed u_frame_ctrl.u_req_sync, and the slices write it only while bc_gt_we is high. The shadows cannot change from CTRL.COMMIT until the acknowledge, which follows the last entry. Between commits bc_gt_data is loaded every cycle from GATE[0] and can catch a ring write to it, but with bc_gt_we low that value stops at the slices' input registers and never reaches a table."
