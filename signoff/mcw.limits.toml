# Yokefellow-MCW sign-off limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 50,000-cell estimate
cells = 100000

# Static drop of 3% at 1.25 times the peak workload, held at the workload itself (3 / 1.25)
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis: 4 mW for each 256x128, 2.5 mW for each 256x64, 2 mW for each
# two-port macro, at the peak workload. The figure below is added to the Liberty power of each
# instance. The macro clocks are gated by access, and the Liberty charges 2.287 mW for a clock
# pin that runs every cycle plus 0.129 mW leakage. The additions bring a macro to its figure at
# a clock activity of 0.4 (single-port) or 0.7 summed over both clocks (two-port) in the
# workload window; a macro accessed more often is charged more than its figure.
[power.macro_mw]
fakeram_256x128 = 2.96
fakeram_256x64 = 1.46
fakeregfile_64x64 = 0.28
fakeregfile_128x64 = 0.28

# Clocks in functional, capture and MBIST modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Cell input, west
[[timing.port]]
name = "cell_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Release, east
[[timing.port]]
name = "rel_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Descriptor, east
[[timing.port]]
name = "desc_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Payload read, south
[[timing.port]]
name = "rd_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# Register ring, north, half the ring period
[[timing.port]]
name = "ring_in_*"
modes = ["func", "capture", "mbist"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "capture", "mbist"]
output_pct = [0, 50]

# TAP, north, half the TCK period
[[timing.port]]
name = "tms"
modes = ["func", "capture", "mbist"]
input_pct = [0, 50]

[[timing.port]]
name = "tdi"
modes = ["func", "capture", "mbist"]
input_pct = [0, 50]

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "mbist"]
output_pct = [0, 50]

# Throughput on the workload run
[[goal]]
figure = "bench_cell_interval"
max = 2.0

[[goal]]
figure = "bench_descriptor_interval"
max = 1.0

[[goal]]
figure = "bench_release_interval"
max = 1.0

# Outline fixed at the RTL freeze: 250.992 by 179.28 um, 1.4 to 1, 54% utilization
[[goal]]
figure = "die_area_um2"
min = 44990
max = 45000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.399
max = 1.401
