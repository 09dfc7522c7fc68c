include = "signoff/ttt_slice.limits.toml"
design = "designs/ttt_slice_lower.json"
patience = 3

[vars]
layout = "build/rev2/flow/ttt_slice_lower/6_final"

[files]
synth = "build/synth/ttt_slice_lower/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# the second revision keeps the base's logic, apart from repair buffering and sizing, and the
# order and sides of its pins
[frozen]
start = "build/flow/ttt_slice_lower/6_final.def"
keep = ["logic", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/ttt_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttt_slice_shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

# the top's SRAMs, which the bench around the slice needs
[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow after synthesis, and scan_out is tied low in the RTL"

[[allow]]
what = "constant_output"
names = ["stat_err[12]", "stat_err[13]", "stat_err[14]", "stat_err[15]", "stat_ovf[12]", "stat_ovf[13]", "stat_ovf[14]", "stat_ovf[15]", "stat_ufl[12]", "stat_ufl[13]", "stat_ufl[14]", "stat_ufl[15]"]
reason = "the status ports carry the 16 channels of the register map; with CHANNELS = 12 the bits of channels 12 to 15 are 0"

[[allow]]
what = "unread_input"
names = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "a flag clear carries a mask of the register map's 16 channels on cfg_data; with CHANNELS = 12 the bits of channels 12 to 15 clear nothing"

# The second revision's outline: the shape's bounding box stays, since the tooth keeps its height,
# and its own core shrinks to 33,597.3 um2 with the band. Utilization counts cells, taps and
# macros over that core, which sign-off's figure gives over the bounding box's core.
[[goal]]
figure = "die_width_um"
min = 534.222
max = 534.222

[[goal]]
figure = "die_height_um"
min = 84.78
max = 84.78

[[goal]]
figure = "shape_utilisation_pct"
value = "utilisation_pct * core_area_um2 / 33597.3"
max = 58

# coverage bars
[limits]
lines_percent = 90
branches_percent = 90
