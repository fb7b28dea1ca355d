# Ravine-TMX sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
# Gray pointer bits reach their first synchronizer within 700 ps; no crossing is bounded more loosely
max_delay_ns = 0.7

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# 1.0 GHz +200 ppm is the fastest recovered clock
[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.9998
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Lane ports, against the clock pin because the PHY abuts the block
[[timing.port]]
name = "lane_rx*"
modes = ["func"]
input_ns = [0.45, 0.45]
against = "pin"

[[timing.port]]
name = "lane_tx*"
modes = ["func"]
output_ns = [0.0, 0.45]
against = "pin"

# Fabric, probe and trigger
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.55, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "probe_*"
modes = ["func"]
input_ns = [0.55, 0.55]

[[timing.port]]
name = "trig_in"
modes = ["func"]
input_ns = [0.55, 0.55]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [4.0, 4.0]
output_ns = [0.0, 4.0]

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro powers for the drop analysis
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0

# One 128-bit word per direction per core cycle
[[goal]]
figure = "bench_link_gbps"
min = 128.0

# Deskewed word to fabric receive port, and fabric transmit port to lane output
[[goal]]
figure = "bench_rx_latency_cycles"
max = 5

[[goal]]
figure = "bench_tx_latency_cycles"
max = 5

# Outline frozen at RTL freeze, 162.00 x 241.92 um, sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 39191.1
