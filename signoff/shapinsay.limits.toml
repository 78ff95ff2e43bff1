# Shapinsay-FGX chip limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 31,000 cells
cells = 62000

[limits]
# 2% per rail at 1.25 times the power-virus power, checked at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# Crossings and asynchronous inputs
max_delay_ns = 5.0

# Functional and memory BIST clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "line_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tx_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# Other functional clocks, virtual or generated
[[timing.clock]]
name = "*"
modes = ["func", "bist"]
uncertainty_ns = [0.05, 0.2]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Receive line
[[timing.port]]
name = "rx_data*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "rx_frame"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Transmit line
[[timing.port]]
name = "tx_data*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "tx_frame"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Clocks, reset and test pins
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10000

# Scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Power-virus length in core cycles
[[goal]]
figure = "bench_cycles"
max = 50000

# Throughput of the saturation run, the lower of the two directions
[[goal]]
figure = "bench_words_per_kcycle"
min = 995

# Die outline of the square core at 53% starting utilization inside the 61-pad ring
# (2,087 um square, 4,355,569 um2, at the RTL freeze), rounded up
[[goal]]
figure = "die_area_um2"
max = 4360000
