include = "signoff/rdm_slice.limits.toml"
design = "designs/rdm_slice.json"

[files]
synth = "build/rdm_slice/1_synth.v"
odb = "build/rdm_slice/6_final.odb"
gds = "build/rdm_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdm_slice_shift.sdc"]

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
