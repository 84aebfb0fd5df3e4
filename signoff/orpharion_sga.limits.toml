# Orpharion-SGA sign-off limits, from the block specification

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.5                   # static drop per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # power straps on M8 and M9

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x256 = 5.0 }

[timing]
max_delay_ns = 1.176                # crossings and asynchronous inputs: one core period

# Clocks: functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5                # 400 MHz
uncertainty_ns = [0.008, 0.075]

# Clocks: scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# Ports: functional mode
[[timing.port]]
name      = "weight_*"                # weight_ready takes the output budget below
modes     = ["func"]
input_ns  = [0.0, 0.640]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"                     # scores, output link and the rest on the core clock
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Ports: scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Throughput: sustained strip-pixel rate of the workload run
[[goal]]
figure = "bench_strip_pixels_per_us"
min    = 66.4

# Outline: the L's bounding box at 52% starting utilization,
# 304.074 x 190.080 um (1.6:1) with the north-east notch of 101.358 x 95.040 um
[[goal]]
figure = "die_area_um2"
max    = 57800
