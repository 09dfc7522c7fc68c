include = ["signoff/ttt_mapper.limits.toml", "signoff/ttt_mapper_feeds.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow/ttt_mapper/6_final"

[files]
synth = "build/synth/ttt_mapper/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttt_mapper_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttt_mapper_shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[macro]]
name = "ttt_slice_lower"
lef = "build/flow/ttt_slice_lower/ttt_slice_lower.lef"
gds = "build/flow/ttt_slice_lower/6_final.gds"
lib = { slow = "build/flow/ttt_slice_lower/ttt_slice_lower_SS.lib", typical = "build/flow/ttt_slice_lower/ttt_slice_lower_TT.lib", fast = "build/flow/ttt_slice_lower/ttt_slice_lower_FF.lib" }
report = "build/signoff/ttt_slice_lower/report.json"

[[macro]]
name = "ttt_slice_upper"
lef = "build/flow/ttt_slice_upper/ttt_slice_upper.lef"
gds = "build/flow/ttt_slice_upper/6_final.gds"
lib = { slow = "build/flow/ttt_slice_upper/ttt_slice_upper_SS.lib", typical = "build/flow/ttt_slice_upper/ttt_slice_upper_TT.lib", fast = "build/flow/ttt_slice_upper/ttt_slice_upper_FF.lib" }
report = "build/signoff/ttt_slice_upper/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.cross_addr*", "u_regs.u_ahb.cross_data*", "u_regs.u_ahb.cross_write*"]
reason = "address, data and direction of a core-side access are held while the request is high, and the core takes them at the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.cross_rdata*"]
reason = "read data are held while the acknowledge is high, and the AHB side takes them once the synchronized acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.cross_req*", "u_regs.u_core.cross_ack*", "u_regs.u_core.event_toggle*", "u_regs.u_core.locked_level*", "u_regs.u_core.configured*", "u_slotmap.g_table*.u_table.active*", "u_regs.u_core.reset_flag*", "u_regs.u_ahb.reset_ack*"]
reason = "the handshake's request and acknowledge, the event toggles, the locked, configured and active-page levels, and the core reset's flag and its acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "both raw resets assert asynchronously and are released through a reset synchronizer in their own domain and reach nothing else, and the AHB side learns of a core reset from a flag that the synchronized core reset sets"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data moves only in shift mode; in func scan_en is 0, so the slices' scan inputs reach no flip-flop, which their timing views cannot show"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave treats SEQ and NONSEQ transfers alike, so only HTRANS[1], which marks a transfer, is read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow after synthesis, and scan_out is tied low in the RTL"

# coverage bars
[limits]
lines_percent = 90
branches_percent = 90
