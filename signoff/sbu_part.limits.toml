# Ossa-SBU partition (sbu_part): limits from the specification

kind = "block"
kit  = "asap7"

# Planned size is 70,000 instances; this ceiling is twice that
cells = 140000

[limits]
# 3% per rail at 1.25 times workload power is 2.4% at workload power,
# shared as 2.1% for the top and 0.3% inside a partition
ir_drop_pct = 0.3

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock: 1.2 GHz in operation and BIST, 100 MHz in scan
[[timing.clock]]
name      = ["clk"]
modes     = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name      = ["clk"]
modes     = ["func", "bist"]
period_ns = 0.833

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.025]

# Macro power for the IR check: 3 mW per 64x256 or 256x128, 1 mW per smaller one
[power]
macro_mw.fakeram_256x128   = 3.0
macro_mw.fakeram7_64x256   = 3.0
macro_mw.fakeregfile_64x64 = 1.0

# Outline fixed at RTL freeze: 129.6 x 285.12 um, 63% of the core used
[[goal]]
figure = "die_area_um2"
max    = 36952
