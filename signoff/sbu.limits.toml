# Ossa-SBU top level (sbu): limits from the specification

kind = "block"
kit  = "asap7"

# Planned size is 30,000 instances at the top; this ceiling is twice that
cells = 60000

[limits]
# 3% per rail at 1.25 times workload power is 2.4% at workload power,
# shared as 2.1% for the top and 0.3% inside a partition
ir_drop_pct = 2.1

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Core clock: 1.2 GHz in operation, BIST and TAP access, 100 MHz in scan
[[timing.clock]]
name      = ["clk"]
modes     = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name      = ["clk"]
modes     = ["func", "bist", "tap"]
period_ns = 0.833

# AXI4-Lite clock, divided by 2 from clk and forwarded; bypassed in scan
[[timing.clock]]
name      = ["axi_clk", "axi_clk_out"]
modes     = ["func", "bist", "tap"]
period_ns = 1.666

# TAP clock, asynchronous
[[timing.clock]]
name      = ["tck"]
period_ns = 20.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.025]

# Row, tile and coordinate streams: 40% of the core period
[[timing.port]]
name      = ["row_*", "tile_*", "coord_*"]
modes     = ["func", "bist", "tap"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Result stream: 45% of the core period
[[timing.port]]
name      = ["res_*"]
modes     = ["func", "bist", "tap"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# AXI4-Lite, against the forwarded axi_clk_out
[[timing.port]]
name      = ["axi_*"]
modes     = ["func", "bist", "tap"]
input_ns  = [0.0, 0.830]
output_ns = [0.0, 0.830]

# TAP and scan pins: half their clock's period
[[timing.port]]
name       = ["tms", "tdi", "tdo", "scan_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every other pin under the scan clock
[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads at the boundary
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Macro power for the IR check: 3 mW per 64x256 or 256x128, 1 mW per smaller one
[power]
macro_mw.fakeram_256x128   = 3.0
macro_mw.fakeram7_64x256   = 3.0
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram_256x64    = 1.0

# Sustained workload: 90% of the lane count's peak. LANES = 4 was set from
# the first cell count, so the peak is 0.25 coordinates per cycle.
[[goal]]
figure = "bench_coord_rate"
min    = 0.225

# Outline fixed at RTL freeze: 555.12 x 395.28 um, 1.4:1
[[goal]]
figure = "die_area_um2"
max    = 219428
