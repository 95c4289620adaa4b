# Butare-PS sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size 33,000 cells; this ceiling is twice that, since synthesis settings alone move the count by half
cells = 66000

# Static drop within 2% per rail at 1.25 times full-load power. Drop scales with current, so 1.6% at the workload's power.
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.68

# Core clock, 115.2 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# Register port clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan clock, 50 MHz, test only
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Test data register clock from the chip's TAP, 50 MHz
[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Samples from the adjacent front end
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.5]

# Finger reports and ready, to the finger manager across the die
[[timing.port]]
name = "rpt_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
load_ff = 40

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Test data register ports, in every mode
[[timing.port]]
name = "tdr_*"
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Every other port in the test modes is applied and observed on the scan clock
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads for every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: both filters accumulate one partial per cycle each in the sustained workload
[[goal]]
figure = "bench_partials_per_kcycle"
min = 2000

# Outline at RTL freeze: the core sized for 52% utilization at placement, 1.6:1 east-west
# (2,774.88 x 1,751.40 um die)
[[goal]]
figure = "die_area_um2"
max = 4860000
