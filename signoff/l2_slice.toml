include = "signoff/l2_slice.limits.toml"
design = "designs/l2_slice.json"

[files]
synth = "build/l2_slice/synth/synth.v"
def = "build/l2_slice/final/final.def"
gds = "build/l2_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2_slice.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# requests are line granular, so the beat and byte offset of the address is never read;
# the slice has no reset synchronizer for scan_mode to override
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]", "scan_mode"]
reason = "line-granular requests ignore address bits 5 to 0; scan_mode is a port for the top's reset bypass and has no load inside the slice"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after the first global placement"

# slice boundary: the top drives and captures every slice port from a register next to the
# slice edge, so each side of the boundary gets 300 ps of the 1 ns cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# outline frozen with the RTL
[[goal]]
figure = "die_width_um"
max = 254.88

[[goal]]
figure = "die_height_um"
max = 127.44
