include = "signoff/sumatra_l2.limits.toml"
design = "designs/sumatra_l2.json"
patience = 3

[files]
synth = "build/sumatra_l2/synth/synth.v"
def = "build/sumatra_l2/final/final.def"
gds = "build/sumatra_l2/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sumatra_l2.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sumatra_l2.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "l2_slice"
lef = "build/l2_slice/views/l2_slice.lef"
gds = "build/l2_slice/final/final.gds"
lib = { slow = "build/l2_slice/views/l2_slice_ss.lib", typical = "build/l2_slice/views/l2_slice_tt.lib", fast = "build/l2_slice/views/l2_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after the first global placement"
