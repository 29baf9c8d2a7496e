kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.84
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.336]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.378]

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_lookup_interval"
max = 2.0

[[goal]]
figure = "bench_update_interval"
max = 4.0

[[goal]]
figure = "bench_lookup_latency"
max = 14

[[goal]]
figure = "die_area_um2"
max = 136300
