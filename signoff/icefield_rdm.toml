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
