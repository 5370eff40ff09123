include = "signoff/icefield_rdm.limits.toml"
design = "designs/icefield_rdm.json"
patience = 3

[files]
synth = "build/icefield_rdm/1_synth.v"
odb = "build/icefield_rdm/6_final.odb"
gds = "build/icefield_rdm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/icefield_rdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icefield_rdm_shift.sdc"]

[[macro]]
name = "rdm_slice"
lef = "build/rdm_slice/views/rdm_slice.lef"
gds = "build/rdm_slice/6_final.gds"
lib = { slow = "build/rdm_slice/views/rdm_slice_SS.lib", typical = "build/rdm_slice/views/rdm_slice_TT.lib", fast = "build/rdm_slice/views/rdm_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[power]
workload = "test=sustained"

# every port: a buffer of the neighbouring block and a short wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# scan ports in the functional mode, where scan_en holds them out of use
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.406]
output_ns = [0.0, 0.406]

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
