kind = "block"
kit = "asap7"

# planned 50,000 placed instances, held here at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west pixel bus
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east count bus
[[timing.port]]
name = "cnt_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# north register port
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.0 mW for each SRAM macro
[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# engines place engines/4 photons a cycle, less 4% for the ends of the measure
[[goal]]
figure = "photons_per_engine_kcycle"
value = "bench_photons_per_kcycle / bench_engines"
min = 240

# every count leaves exactly 512 cycles after its pixel
[[goal]]
figure = "bench_latency_cycles"
min = 512
max = 512

# outline fixed at RTL freeze: 54% starting utilization, 2:1 with the long axis west to east
# die 288.576 x 144.720 um, the outline of the RTL frozen at ec658dc (release 1.4)
[[goal]]
figure = "die_area_um2"
min = 41762
max = 41764
