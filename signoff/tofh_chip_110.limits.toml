# Lugoj-TOFH chip top with its pad ring, 110 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 200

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

# Link receiver, west and north, against the forwarded clk_link at its pin
[[timing.port]]
name = ["link_data*", "link_valid"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"
driver = "sg13g2_buf_4"

# Readout, east, against the forwarded rdo_clk at its pin
[[timing.port]]
name = ["rdo_data*", "rdo_valid"]
modes = ["func"]
output_ns = [-1.0, 5.0]
against = "pin"
load_ff = 10000.0

# SPI, south, against spi_sck at its pin
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 16.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 16.0]
against = "pin"
load_ff = 10000.0

# Interrupt, south, a level output against clk_core at its pin
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 10.0]
against = "pin"
load_ff = 10000.0

# Scan shift: chains in on link_data, out on rdo_data, against clk_core at its pin
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Every other pin: board driver and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_burst_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 15.0

# Outline at RTL freeze: the 2,396.52 um core block inside the pad ring gives a 3,117 um square die
[[goal]]
figure = "die_area_um2"
max = 9.716e6
