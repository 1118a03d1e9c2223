include = ["signoff/sumatra_l2.limits.toml", "signoff/sumatra_l2.bumps.toml"]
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

# the fall of req_ready and rsp_valid after rst_n, bounded at the pins
[[mode]]
name = "reset_fall"
sdc = ["constraints/sumatra_l2.func.sdc", "constraints/sumatra_l2.reset_fall.sdc"]

# The reset_fall mode times the func constraints again, so its clocks and ports take the
# specification's func limits, except that req_ready and rsp_valid are judged there for their
# fall after rst_n alone, which the cluster does not capture against clk: their output delay
# is 1 ps in this mode, the least that a budget may be, while the func mode holds them to the
# 550 ps budget.
[[timing.clock]]
name = "clk"
modes = ["reset_fall"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["reset_fall"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req_ready"
modes = ["reset_fall"]
output_ns = [0.0, 0.001]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_valid"
modes = ["reset_fall"]
output_ns = [0.0, 0.001]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["reset_fall"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_*"
modes = ["reset_fall"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["reset_fall"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["reset_fall"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

# every register of the map is at most 16 bits wide
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no APB register has a field above bit 15, so the upper half of a write word is never stored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after the first global placement"

# clock crossings between clk and pclk; the scan_shift entries follow the functional ones

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctl_req_q"]
to = ["u_apb_regs.u_ctl_req_sync.stage1"]
modes = ["func", "reset_fall"]
reason = "Control word request, pclk to clk. It is the request half of a four-phase handshake and stays up until the synchronized acknowledge is seen, so one two-flop synchronizer is enough."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctl_ack_q"]
to = ["u_apb_regs.u_ctl_ack_sync.stage1"]
modes = ["func", "reset_fall"]
reason = "Control word acknowledge, clk to pclk. It rises after the word is applied and falls only after the synchronized request has fallen."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.sts_req_q"]
to = ["u_apb_regs.u_sts_req_sync.stage1"]
modes = ["func", "reset_fall"]
reason = "Status read request, pclk to clk, the request half of its own four-phase handshake. It is held until the synchronized acknowledge arrives."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.sts_ack_q"]
to = ["u_apb_regs.u_sts_ack_sync.stage1"]
modes = ["func", "reset_fall"]
reason = "Status read acknowledge, clk to pclk. It rises at the clk edge that loads the snapshot and falls after the request has fallen."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.refresh_req_q"]
to = ["u_apb_regs.u_refresh_req_sync.stage1"]
modes = ["func", "reset_fall"]
reason = "Refresh request after a core reset, clk to pclk. It is held until the pclk side has sent every control word again and acknowledged."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.refresh_ack_q"]
to = ["u_apb_regs.u_refresh_ack_sync.stage1"]
modes = ["func", "reset_fall"]
reason = "Refresh acknowledge, pclk to clk. It is held until the synchronized refresh request falls."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_ready_q"]
to = ["u_apb_regs.u_core_ready_sync.stage1"]
modes = ["func", "reset_fall"]
reason = "Core ready level, clk to pclk. It rises once per core reset, after the refresh, and only a core reset clears it."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.send_word", "u_apb_regs.send_value"]
to = ["u_apb_regs.control_hold"]
modes = ["func", "reset_fall"]
gated_by = ["u_apb_regs.u_ctl_req_sync.stage2"]
reason = "Control word and its index, pclk to clk. They are loaded before the request rises and held until the acknowledge returns, and control_hold takes them through a clock gate that opens only on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.sts_index"]
to = ["u_apb_regs.status_index"]
modes = ["func", "reset_fall"]
gated_by = ["u_apb_regs.u_sts_req_sync.stage2"]
reason = "Index of the status word to read, pclk to clk. It is held while the status request is up, and status_index takes it through a clock gate that opens only on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot"]
to = ["u_apb_regs.prdata_q"]
modes = ["func", "reset_fall"]
gated_by = ["u_apb_regs.u_sts_ack_sync.stage2"]
reason = "Status snapshot, clk to pclk. It is loaded at the clk edge that raises the acknowledge and held until the next request. prdata_q loads it only after the acknowledge has passed its two-flop synchronizer, two or more pclk edges later, and the 1 ns datapath bound settles it well before then."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_port_reset_sync.stage1", "u_port_reset_sync.stage2", "u_core_reset_apb_sync.stage1", "u_core_reset_apb_sync.stage2"]
modes = ["func", "reset_fall"]
reason = "Core reset, asserted asynchronously and released through two-flop reset synchronizers: one in clk for the core, one in clk beside the pin that clears the two port reset stages, and one in pclk whose output asserts at any moment against pclk and therefore reaches the APB access registers only through the two-flop synchronizer u_apb_regs.u_core_reset_seen_sync."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func", "reset_fall"]
reason = "APB reset, asserted asynchronously and released through a two-flop reset synchronizer in pclk."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift"]
reason = "In scan shift scan_mode holds every synchronized reset released and both resets stay high, so the reset synchronizer flops only shift as chain members. The shift itself is covered by the scan shift simulation."

# outline frozen with the RTL
[[goal]]
figure = "die_width_um"
max = 576.774

[[goal]]
figure = "die_height_um"
max = 577.53
