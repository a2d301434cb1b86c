# Lugoj-TOFH core partition, 110 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[timing]
max_delay_ns = 9.09

# Functional mode
# clk_core at 110 MHz; the link keeps the detector's 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Scan shift on the clk_core pad
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Generated and forwarded clocks take their master's period
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_burst_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 15.0

# Outline at RTL freeze: 52% core utilization gives a 2,396.52 um square block
[[goal]]
figure = "die_area_um2"
max = 5.744e6
