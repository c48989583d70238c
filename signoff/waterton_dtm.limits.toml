# Waterton-DTM limits from the specification: ASAP7, SS 0.63 V 100 C for setup, FF for hold too
kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power counted in the static drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.5
fakeregfile_64x64 = 1.0

# functional clocks
[[timing.clock]]
name = ["clk_800"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_400"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk_200"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.120]

# scan shift, dividers bypassed
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# every port: the neighbour's driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ingress, clk_400
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.25]

# egress, frame tick and responses, clk_200
[[timing.port]]
name = ["eg*_*", "frame_tick", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.0]

# align, clk_800
[[timing.port]]
name = ["align"]
modes = ["func"]
input_ns = [0.0, 0.6]

# throughput and latency from the testbench's FIGURE lines
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_ingress_rate_pct"
min = 100.0

[[goal]]
figure = "bench_first_beat_ns"
max = 60.0

# outline at RTL freeze: 53% utilization of the routed content at 1.3 to 1
[[goal]]
figure = "die_area_um2"
max = 64000.0
