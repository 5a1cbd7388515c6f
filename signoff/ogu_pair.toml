# Sign-off configuration of the abutted ogu pair

include = "signoff/ogu_pair.limits.toml"
design = "designs/ogu_pair.json"

[files]
synth = "build/ogu_pair/synth.v"
odb = "build/ogu_pair/final.odb"
gds = "build/ogu_pair/final.gds"

# The hardened macro, read from its hand-off package (make handoff)
[[macro]]
name = "ogu"
lef = "build/handoff/ogu/ogu.lef"
gds = "build/handoff/ogu/ogu.gds"
lib = { slow = "build/handoff/ogu/ogu_ss.lib", typical = "build/handoff/ogu/ogu_tt.lib", fast = "build/handoff/ogu/ogu_ff.lib" }

# The SRAMs inside each ogu
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ogu_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ogu_pair_shift.sdc"]

# The resets enter both macros, which synchronise each in its own domain; the inside of a macro is judged at its own level.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
to = ["u_west.core_rst_n", "u_east.core_rst_n", "u_west.ctrl_rst_n", "u_east.ctrl_rst_n"]
reason = "asynchronous resets, each released through the two-flop synchroniser of its domain inside each macro"

# Supply bumps on M9
# A micro-bump array at 40 um pitch, 13 columns by 3 rows centred on the die, VDD and VSS alternating as a
# checkerboard. Each bump feeds the M9 straps of its net under its 20 um pad, at the pad's centre line.
[power]
mode = "func"

[power.sources]
VDD = [
    ["M9", 5.2, 26.15], ["M9", 11.6, 26.15], ["M9", 18.0, 26.15],
    ["M9", 82.0, 26.15], ["M9", 88.4, 26.15], ["M9", 94.8, 26.15], ["M9", 101.2, 26.15],
    ["M9", 165.2, 26.15], ["M9", 171.6, 26.15], ["M9", 178.0, 26.15],
    ["M9", 242.0, 26.15], ["M9", 248.4, 26.15], ["M9", 254.8, 26.15], ["M9", 261.2, 26.15],
    ["M9", 325.2, 26.15], ["M9", 331.6, 26.15], ["M9", 338.0, 26.15],
    ["M9", 402.0, 26.15], ["M9", 408.4, 26.15], ["M9", 414.8, 26.15], ["M9", 421.2, 26.15],
    ["M9", 485.2, 26.15], ["M9", 491.6, 26.15], ["M9", 498.0, 26.15],
    ["M9", 43.6, 66.15], ["M9", 50.0, 66.15], ["M9", 56.4, 66.15],
    ["M9", 126.8, 66.15], ["M9", 133.2, 66.15], ["M9", 139.6, 66.15],
    ["M9", 203.6, 66.15], ["M9", 210.0, 66.15], ["M9", 216.4, 66.15],
    ["M9", 286.8, 66.15], ["M9", 293.2, 66.15], ["M9", 299.6, 66.15],
    ["M9", 363.6, 66.15], ["M9", 370.0, 66.15], ["M9", 376.4, 66.15],
    ["M9", 446.8, 66.15], ["M9", 453.2, 66.15], ["M9", 459.6, 66.15],
    ["M9", 5.2, 106.15], ["M9", 11.6, 106.15], ["M9", 18.0, 106.15],
    ["M9", 82.0, 106.15], ["M9", 88.4, 106.15], ["M9", 94.8, 106.15], ["M9", 101.2, 106.15],
    ["M9", 165.2, 106.15], ["M9", 171.6, 106.15], ["M9", 178.0, 106.15],
    ["M9", 242.0, 106.15], ["M9", 248.4, 106.15], ["M9", 254.8, 106.15], ["M9", 261.2, 106.15],
    ["M9", 325.2, 106.15], ["M9", 331.6, 106.15], ["M9", 338.0, 106.15],
    ["M9", 402.0, 106.15], ["M9", 408.4, 106.15], ["M9", 414.8, 106.15], ["M9", 421.2, 106.15],
    ["M9", 485.2, 106.15], ["M9", 491.6, 106.15], ["M9", 498.0, 106.15],
]
VSS = [
    ["M9", 46.8, 26.15], ["M9", 53.2, 26.15], ["M9", 59.6, 26.15],
    ["M9", 123.6, 26.15], ["M9", 130.0, 26.15], ["M9", 136.4, 26.15],
    ["M9", 206.8, 26.15], ["M9", 213.2, 26.15], ["M9", 219.6, 26.15],
    ["M9", 283.6, 26.15], ["M9", 290.0, 26.15], ["M9", 296.4, 26.15],
    ["M9", 366.8, 26.15], ["M9", 373.2, 26.15], ["M9", 379.6, 26.15],
    ["M9", 443.6, 26.15], ["M9", 450.0, 26.15], ["M9", 456.4, 26.15],
    ["M9", 2.0, 66.15], ["M9", 8.4, 66.15], ["M9", 14.8, 66.15], ["M9", 21.2, 66.15],
    ["M9", 85.2, 66.15], ["M9", 91.6, 66.15], ["M9", 98.0, 66.15],
    ["M9", 162.0, 66.15], ["M9", 168.4, 66.15], ["M9", 174.8, 66.15], ["M9", 181.2, 66.15],
    ["M9", 245.2, 66.15], ["M9", 251.6, 66.15], ["M9", 258.0, 66.15],
    ["M9", 322.0, 66.15], ["M9", 328.4, 66.15], ["M9", 334.8, 66.15], ["M9", 341.2, 66.15],
    ["M9", 405.2, 66.15], ["M9", 411.6, 66.15], ["M9", 418.0, 66.15],
    ["M9", 482.0, 66.15], ["M9", 488.4, 66.15], ["M9", 494.8, 66.15], ["M9", 501.2, 66.15],
    ["M9", 46.8, 106.15], ["M9", 53.2, 106.15], ["M9", 59.6, 106.15],
    ["M9", 123.6, 106.15], ["M9", 130.0, 106.15], ["M9", 136.4, 106.15],
    ["M9", 206.8, 106.15], ["M9", 213.2, 106.15], ["M9", 219.6, 106.15],
    ["M9", 283.6, 106.15], ["M9", 290.0, 106.15], ["M9", 296.4, 106.15],
    ["M9", 366.8, 106.15], ["M9", 373.2, 106.15], ["M9", 379.6, 106.15],
    ["M9", 443.6, 106.15], ["M9", 450.0, 106.15], ["M9", 456.4, 106.15],
]

# Port budgets of the pair
# The pair has no registers, so its delays count from the clock at its pins. Each adds the arrival of the
# clock at the macros' registers, where the macros' own budgets count from: 150 to 400 ps for core_clk and
# 70 to 150 ps for ctrl_clk after the pin, taking the harder bound on each side.

# Chain: 489 ps each way, as between two ogu macros. The constraints' least input delay is 200 ps, below the
# neighbouring macro's earliest clock-to-output at FF with OCV (226 ps), and sign-off allows it up to 250 ps.
[[timing.port]]
name = "west_*"
input_ns = [0.25, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_*"
output_ns = [0.0, 0.089]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite: 711 ps each way, as at each macro's own port
[[timing.port]]
name = "s0_axi_*"
input_ns = [0.07, 0.861]
output_ns = [0.0, 0.561]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "s1_axi_*"
input_ns = [0.07, 0.861]
output_ns = [0.0, 0.561]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Scan: half a period of the chain's clock each way, in both modes
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.07, 1.039]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.739]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.17, 0.8445]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0445]
load_ff = 4

[[timing.port]]
name = "scan_in[7]"
modes = ["shift"]
input_ns = [0.07, 5.15]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[7]"
modes = ["shift"]
output_ns = [0.0, 4.85]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.17, 5.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.6]
load_ff = 4

# Clocks, resets and test inputs have drivers but no budget; the resets are bounded by set_max_delay.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
