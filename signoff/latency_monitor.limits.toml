kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "event_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sample_ready"
modes = ["func"]
input_ns = [0.0, 0.613]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sample_*"
modes = ["func"]
output_ns = [0.0, 0.613]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_events_per_kcycle"
min = 1000

[[goal]]
figure = "bench_event_to_sample_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 47300
