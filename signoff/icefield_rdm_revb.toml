include = "signoff/icefield_rdm_bumps.toml"
design = "build/revb/designs/icefield_rdm.json"
patience = 3

[vars]
start = "build/icefield_rdm/6_final.odb"

[files]
synth = "build/revb/icefield_rdm/1_synth.v"
odb = "build/revb/icefield_rdm/6_final.odb"
gds = "build/revb/icefield_rdm/6_final.gds"

# revision B is patched into revision A's routed top, with revision B's slice
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_ring._760_"]
reason = "revision B changes the slices' lane adders and the ring's revision field; nothing of revision A moves, and the ring cell u_ring._760_ that drove the REVISION capture is replaced by the two cells of revision B's field (the ECO's edit list)"

[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 30

[[mode]]
name = "func"
sdc = ["constraints/icefield_rdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icefield_rdm_shift.sdc"]

[[macro]]
name = "rdm_slice"
lef = "build/revb/rdm_slice/views/rdm_slice.lef"
gds = "build/revb/rdm_slice/6_final.gds"
lib = { slow = "build/revb/rdm_slice/views/rdm_slice_SS.lib", typical = "build/revb/rdm_slice/views/rdm_slice_TT.lib", fast = "build/revb/rdm_slice/views/rdm_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["u_scan_lockup.g_bit*"]
reason = "lock-up latches (DLLx1, open while the clock is low) on each slice scan input, in the RTL (rdm_lockup). The clock tree clocks them with the top's registers; each holds the shifted bit for half a cycle across the skew between the top's registers and the slice's."

[power]
workload = "test=sustained"

# every port: a buffer of the neighbouring block and a short wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# scan ports in the functional mode, where scan_en holds them out of use.
# At speed a capture ends in the chains' own registers and scan_out is read
# only in shift mode, so the slices' chain ends (scan_out[31:0]) keep 20% of
# the period outside, since they reach the port with no top register while
# the tree clocks the top's registers ahead of the slices' (signoff-top-4).
# The slices' chain inputs (scan_in[31:0]) are likewise given 20%, since at
# 40% the bit passes its lock-up latch late and misses the slice (fix-top-6).
# The SDC gives the top's own chains 40% of each.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.203]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.406]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.203]

# shift mode at 100 MHz: scan at 4 ns, the others at their shares of the period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 4.52]
output_ns = [0.0, 5.01]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 4.52]
output_ns = [0.0, 5.01]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.03]
output_ns = [0.0, 4.03]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_shift"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_capture"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_update"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 5.0]

# crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ctrl_enable", "u_ring.ctrl_clear", "u_ring.ctrl_snap_req"]
reason = "ENABLE and CLEAR enter u_ctrl_sync (rdm_sync, cleared by the core reset) and SNAP_REQ enters u_snapshot.u_req_sync (rdm_sync_noreset), two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.snap_ack", "core_in_reset"]
reason = "SNAP_ACK and CORE_IN_RESET enter u_ring.u_status_sync, a two-flop synchronizer on ring_clk cleared by the ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snapshot"]
to = ["u_ring.shift", "u_ring.ring_out"]
reason = "a capture takes the counter bits only while the synchronized SNAP_ACK is high. The core writes the snapshot in the cycle before it raises SNAP_ACK, and the four-phase handshake sends no new request until the ring has read SNAP_ACK low, so the snapshot holds while it can be taken"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_sync.stage1"]
reason = "asynchronous core reset, synchronized by u_reset.u_rst_sync (two flops on clk) and then used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset_sync.stage1"]
reason = "asynchronous ring reset, synchronized by u_ring.u_reset_sync (two flops on ring_clk) and then used as a synchronous reset"
