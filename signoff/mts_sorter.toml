# Sorter sign-off configuration
include = "signoff/mts_sorter.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/mts_sorter.v"
def = "build/route/mts_sorter.def"
gds = "build/route/mts_sorter.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mts_sorter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mts_sorter.shift.sdc"]

# Memories with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the first global placement"

# Power workload: the window in which all four contexts emit
[power]
mode = "func"
workload = "test=workload"

# Coverage exclusions
[[coverage.exclude]]
module = "mts_context"
text = ["if (take_valid) begin", "state <= (take_count == '0) ? WINDOW_DONE : WINDOW_READ;"]
reason = "ray control takes a ray two cycles after the context shows idle, and by then the window is back in its idle state, so a take never lands in the done state"

[[coverage.exclude]]
module = "mts_regs"
text = ["end else if (count_enable_q) begin", "if (perform) begin"]
reason = "these registers' gated clocks run only when the branch is taken, so the else arm never sees a clock edge"
