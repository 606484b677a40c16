# Elara-MC sign-off limits, from the specification

kind = "block"
kit = "asap7"

# about 48,000 placed cells planned; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.0

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core", "clk_txphy", "clk_rxphy"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core", "clk_txphy", "clk_rxphy"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Fabric, north edge
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# PHY transmit, south edge
[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# PHY receive, south edge
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register ring, west in and east out through the neighbouring channels
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports in both modes, and every port in shift mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# One half-flit per cycle each way, from the sustained workload
[[goal]]
figure = "bench_tx_mbps"
min = 25600

[[goal]]
figure = "bench_rx_mbps"
min = 25600

# Outline fixed at RTL freeze: die 385.56 x 84.24 um, core 383.40 x 82.08 um,
# from the frozen RTL at the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32480
