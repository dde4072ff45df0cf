# Palila-NMPC engine, compact derivative: limits from its specification (IHP SG13G2, one flat level)
kind = "block"
kit = "ihp-sg13g2"
cells = 220000                 # ceiling: twice the planned 110,000 cells as placed

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # block grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

[timing]
max_delay_ns = 6.45            # no crossing or asynchronous input bound longer than one core period

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.45               # 155 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.3]

# Scan shift mode: both clock ports driven at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# North: configuration, reference and warm-start packets on clk_fabric
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

# West: measured state from sensor fusion on clk_core
[[timing.port]]
name = "state_*"
modes = ["func"]
input_ns = [0.0, 2.9]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

# East: actuator command on clk_core
[[timing.port]]
name = "cmd_*"
modes = ["func"]
output_ns = [0.0, 2.6]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload: cycles per real-time-iteration step with 4 lanes and 50 QP iterations,
# the 224,000 lane-cycles that 28,000 cycles allow at 8 lanes
[[goal]]
figure = "bench_step_cycles"
max = 56000

# Outline of the derivative's slot: die at most 2,340 x 1,680 um, about 1.4:1
[[goal]]
figure = "die_area_um2"
max = 3931200

# Sustained-workload power at 155 MHz, typical corner
[[goal]]
figure = "power_mw"
max = 78.0
