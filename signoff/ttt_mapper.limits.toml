kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 1.0, fakeram7_256x32 = 1.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714449
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ahb_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ahb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = ["cli*"]
modes = ["func"]
input_ns = [0.0, 0.29]

[[timing.port]]
name = ["frm_*"]
modes = ["func"]
input_ns = [0.0, 0.29]

[[timing.port]]
name = ["dmp_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["pay*"]
modes = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["fw_*"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
load_ff = 4.0

[[goal]]
figure = "bench_payload_bytes_per_cycle"
min = 10.0

[[goal]]
figure = "die_area_um2"
max = 196000.0
