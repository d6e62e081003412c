# Derby-LSL trial top: the base block hardened under a register shell, the specification's limits
kind = "block"
kit = "asap7"
cells = 4000                        # ceiling: twice the shell's planned 2,000 standard cells

[limits]
ir_drop_pct = 0.5                   # the top's share of the 3% per rail: its Pad supply pins down to the
                                    # block's M9 straps; the block keeps 2.5%, fed from above along them

[routing]
top_layer = "M7"                    # signal and clock routing on M1 to M7

# The memories lie inside the hardened block, which counts with its own run's
# power, memories included, so the table holds only the corner
[power]
corner = "SS"                       # static drop at the targets' corner, SS 0.63 V 100 C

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

# Port budgets at the top's pins, as a share of the port's clock period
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

# Throughput at the top's pins; latency is the block's 6 cycles plus one
# shell register stage on each side
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_pixel_latency_cycles"
max = 8.0
