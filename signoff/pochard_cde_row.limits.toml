# sign-off limits of the specification, row derivative of the 1,350 MHz grade

kind = "block"
kit = "asap7"

# twice the planned 80,000 cells at eight lanes
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power assumed for IR analysis
[power.macro_mw]
fakeram_256x64 = 2.5
fakeram7_256x32 = 1.5
fakeregfile_64x64 = 1.5

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# port budgets in functional mode
[[timing.port]]
name = "tu_in_*"
modes = ["func"]
input_ns = [0.0, 0.407]

[[timing.port]]
name = "tu_out_*"
modes = ["func"]
output_ns = [0.0, 0.407]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 2.0]

# drivers and loads in every mode
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# throughput of one 64-candidate sweep at eight lanes
[[goal]]
figure = "bench_sweep_cycles"
max = 18500

# outline of the row derivative: 149.04 x 198.72 um, the area of the outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 29618
