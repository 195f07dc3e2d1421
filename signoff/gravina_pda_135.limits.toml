kind = "block"
kit = "ihp-sg13g2"

# planned 30,000 cells after scan; the ceiling is twice that
cells = 60000

[limits]
# 2% per rail at 1.25 times the workload's power
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

# The chip's ports are its bond pads on TopMetal2, so no signal top layer is set
# here; signal wiring on Metal1 to Metal5 is held by the floorplan check.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# speed grade 135: the core clock at 135 MHz in every functional mode and in
# memory self-test; bunch, ring, shift, ports, outline and power as the base part
# functional clocks: 135, 40 and 10 MHz, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name = "bunch_clk"
modes = ["func", "capture", "mbist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "out_clk"
modes = ["func", "capture", "mbist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift at 20 MHz on every pad clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "bunch_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# lanes and trigger: system-synchronous on the bunch clock
[[timing.port]]
name = "lane*"
modes = ["func", "capture", "mbist"]
input_ns = [2.0, 13.0]

[[timing.port]]
name = "trigger"
modes = ["func", "capture", "mbist"]
input_ns = [2.0, 13.0]

# double data rate output against the forwarded clock, into 10 pF
# in test mode these pins carry the scan outputs
[[timing.port]]
name = "out_data*"
modes = ["func", "mbist"]
output_ns = [-2.0, 5.0]
both_edges = true
load_ff = 10000

[[timing.port]]
name = "out_clk"
modes = ["func", "mbist"]
load_ff = 10000

# register ring
[[timing.port]]
name = "ring_in"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = "ring_sel"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = "ring_out"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 45.0]

# sustained workload: all four lanes at full rate, triggers at 1 MHz average
[[goal]]
figure = "bench_trigger_rate_khz"
min = 1000

[[goal]]
figure = "bench_lane_load_pct"
min = 90

# the base part's outline: square core of 2,056.32 um, die of 2,857.68 um
[[goal]]
figure = "die_area_um2"
min = 8166000
max = 8166700

[[goal]]
figure = "core_area_um2"
min = 4228200
max = 4228700
