# Rana-DMS demosaic engine for 4,096-pixel lines, flat block, from the Rana-DMS Block Implementation Specification
# Same engine as rana_dms with eight 1024x64 line memories, at the specification's 118 MHz.

kind = "block"
kit = "ihp-sg13g2"

# About 30,000 cells are planned, as in rana_dms. The ceiling is twice that, since synthesis settings alone move the count by half.
cells = 60000

[limits]
# Static drop is at most 2% at 1.25 times full-load power. Drop is linear in current, so the full-load workload is held to 1.6%.
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1. TopMetal2 belongs to the chip.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = ["clk_pix"]
modes = ["func_full", "func_binned"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func_full", "func_binned"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["clk_pix", "clk_cfg"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Pixel input from the adjacent sensor interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func_full", "func_binned", "scan_shift"]
input_ns = [0.0, 3.4]

# RGB output to color correction, across a channel
[[timing.port]]
name = ["m_axis_*"]
modes = ["func_full", "func_binned", "scan_shift"]
output_ns = [0.0, 4.2]
load_ff = 20.0

# Register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func_full", "func_binned", "scan_shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test interface, as a share of the period of the clock that times it
[[timing.port]]
name = ["scan_*"]
modes = ["func_full", "func_binned", "scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Throughput of two pixels per clock, 236 Mpixel/s, from the bench's workload run
[[goal]]
figure = "bench_mpixel_per_s"
min = 236.0

# Every pixel leaves at most four lines plus 18 clocks after it enters, over every bench run
[[goal]]
figure = "bench_max_latency_beyond_four_lines"
max = 18

# Outline at 53% utilization, fixed at RTL freeze
# Cells and memories take 2.93 mm2 at freeze. At 53% of the core, with aspect 1.22 and the 20 um ring margin, the die is
# 5.72 mm2; at 54% it is 5.62 mm2.
[[goal]]
figure = "die_area_um2"
min = 5620000
max = 5725000
