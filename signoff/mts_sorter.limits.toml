# Micro-triangle sorter: the specification's limits

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this bound is twice that
cells = 100000

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_test"]
modes = ["func", "shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_shift*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Driver and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Candidate stream, west
[[timing.port]]
name = ["cand_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Ray setup and retire, north
[[timing.port]]
name = ["setup_*", "retire_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# Intersector ports and hit returns, east
[[timing.port]]
name = ["isect*", "hit*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in capture, against the core clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan ports in shift, against their own shift clock or the test clock
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Static drop of 3% at 1.25 times each mode's power, held at the mode's own power
[limits]
ir_drop_pct = 2.4

# SRAM power at full rate, for power and drop
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"

# Sustained rate of one beat (two candidates) per cycle
[[goal]]
figure = "bench_beats_per_kcycle"
min = 950

# Outline at 54% starting utilization, 1.4:1, from the netlist of the frozen RTL: 208.98 um x 149.31 um
[[goal]]
figure = "die_area_um2"
max = 31203
