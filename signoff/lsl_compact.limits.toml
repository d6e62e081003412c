# Derby-LSL logo segmentation limiter, compact derivative, flat block: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signal and clock routing on M1 to M7

[power]
corner = "SS"                       # static drop at the targets' corner, SS 0.63 V 100 C
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeregfile_128x64 = 3.0, fakeram7_64x28 = 1.0 }

# Clocks: core 1.0625 GHz and register port 250 MHz in function; scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, as a share of the port's clock period
[[timing.port]]
name = ["vi_*", "vo_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_pixel_latency_cycles"
max = 6.0

# Area recovery: about 85% of release 1.0's die (223.02 x 140.13 um,
# 31,252 um2), in a rectangle of 1.4:1 to 2.0:1
[[goal]]
figure = "die_area_um2"
max = 26560.0
