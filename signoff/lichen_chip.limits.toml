# Lichen-TSF chip level, limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the estimate of about 31,000 cells
cells = 62000

[limits]
# 2% static drop per rail at 1.25 times peak-load power, held at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal2"

[decks]
density = true

# clocks by mode

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist", "jtag"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = ["clk_link", "clk_seg"]
modes = ["func", "mbist", "jtag"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["tck"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port budgets by interface and mode

[[timing.port]]
name = ["hit_data*", "hit_valid"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["seg_data*", "seg_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["overflow"]
modes = ["func", "mbist"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["tms", "tdi", "trst_n"]
modes = ["func", "mbist", "jtag"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "mbist", "jtag"]
output_pct = [0.0, 45.0]

# board loads and drivers in every mode

[[timing.port]]
name = ["seg_*"]
load_ff = 8000.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# throughput and latency from the testbench

[[goal]]
figure = "bench_slice_cycles"
max = 16.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 10.0

# outline set at RTL freeze: 52% of the core outside the notch holds the nine
# macros (0.842 mm2) and the frozen netlist's scan-inserted cells (0.668 mm2)
# grown by 30%, giving a core of about 1,873 um and, with 360 um of pad ring
# on each side, a die of at most 2,600 um square
[[goal]]
figure = "die_area_um2"
max = 6760000.0
