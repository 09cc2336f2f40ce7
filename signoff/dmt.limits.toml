# Aneto-DMT displaced micro-triangle intersection unit: the specification's limits.
# Each value comes from the block requirements (Scope and Targets); implementation
# paths, modes' SDC files, macros' models and listed cases belong in signoff/dmt.toml.

kind = "block"
kit = "asap7"

# Scope: about 82,000 standard cells (estimate). Ceiling of twice the estimate,
# since synthesis settings alone move the count by half.
cells = 164000

[limits]
ir_drop_pct = 3.0                   # Targets: static IR drop within 3% per rail

[routing]
top_layer = "M7"                    # Targets: signals on M1 to M7; M8 and M9 belong to the chip grid

[power.macro_mw]                    # Targets: assumed macro power (estimates)
fakeram7_64x256 = 3.5
fakeregfile_128x64 = 2.0
fakeram7_64x28 = 0.8

# Clocks. Functional mode: core clock 1.05 GHz at SS 0.63 V 100 C; register
# port clock 250 MHz, asynchronous to the core. Setup uncertainty 30 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz, every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports, functional mode. Request and hit ports: west edge, adjacent neighbour, 380 ps.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# L1 link: north edge, 475 ps.
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# Register port: south edge, 1.6 ns, on the 250 MHz register clock.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Every port, clocks included, in every mode: the driving cell and the load.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: each lane completes one four-child bisection step per cycle.
# The bench's workload run prints 'FIGURE steps_per_lane_cycle X', measured with
# a warm cache and every context of every lane holding a ray.
[[goal]]
figure = "bench_steps_per_lane_cycle"
min = 0.90

# Outline: a 1.5:1 rectangle at 63% starting utilization, fixed at RTL freeze.
# At the freeze (LANES = 1) that rectangle is 355.968 um by 239.760 um.
[[goal]]
figure = "die_area_um2"
max = 85347.0
