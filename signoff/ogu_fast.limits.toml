kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# SRAM power assumed at 1.125 GHz, scaled to 1.25 GHz
macro_mw.fakeram_256x128 = 2.78
macro_mw.fakeregfile_128x64 = 1.34

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.010, 0.05334]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.711]
output_ns = [0.0, 0.711]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[goal]]
figure = "tile_cycle_margin"
value = "700 + 6800 / bench_lanes - bench_tile_cycles"
min = 0

# Same outline as the 889 ps grade, frozen at RTL freeze: 243.0 x 121.5 um
[[goal]]
figure = "die_area_um2"
max = 29524.5
