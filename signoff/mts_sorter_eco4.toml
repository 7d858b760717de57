# Sign-off configuration of the repair level
include = "signoff/mts_sorter.limits.toml"
name = "mts_sorter_eco4"
design = "eco/fault_repair/design.json"
patience = 2

# Layout under test
# The final layout by default, or a stage that the timing repair extracts
[vars]
layout = "final"

[files]
synth = "build/eco4/run/synth/mts_sorter.v"
def = "build/eco4/$layout/mts_sorter.def"
gds = "build/eco4/final/mts_sorter.gds"

# Release 1.2's outline and pins, which the new layout keeps for the chip
[frozen]
start = "build/eco/mts_sorter.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Faults that the bench must catch
# Each takes one mend of eco/fault_repair out of its RTL patch (tests/faults/make_faults.py writes
# them), and the patched copy of the sources is made again.
[[fault]]
patch = "tests/faults/retire_before_dispatch.patch"
build = "make repair-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/lapsed_abort.patch"
build = "make repair-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/tiny_to_zero.patch"
build = "make repair-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/shift_assertion.patch"
build = "make repair-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/unreset_assertion.patch"
build = "make repair-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/finished_emit_hits.patch"
build = "make repair-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/finished_window_hits.patch"
build = "make repair-sources"
fails = "bench"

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

# Unread inputs
[[allow]]
what = "unread_input"
names = [
  "cand_tdata[10]", "cand_tdata[11]", "cand_tdata[12]", "cand_tdata[13]", "cand_tdata[14]", "cand_tdata[15]",
  "cand_tdata[40]", "cand_tdata[41]", "cand_tdata[42]", "cand_tdata[43]", "cand_tdata[44]", "cand_tdata[45]",
  "cand_tdata[46]", "cand_tdata[47]", "cand_tdata[232]", "cand_tdata[233]", "cand_tdata[234]", "cand_tdata[235]",
  "cand_tdata[236]", "cand_tdata[237]", "cand_tdata[238]", "cand_tdata[239]", "cand_tdata[240]", "cand_tdata[241]",
  "cand_tdata[242]", "cand_tdata[243]", "cand_tdata[244]", "cand_tdata[245]", "cand_tdata[246]", "cand_tdata[247]",
  "cand_tdata[248]", "cand_tdata[249]", "cand_tdata[250]", "cand_tdata[251]", "cand_tdata[252]", "cand_tdata[253]",
  "cand_tdata[254]", "cand_tdata[255]", "setup_data[8]", "setup_data[9]", "setup_data[10]", "setup_data[11]",
  "setup_data[12]", "setup_data[13]", "setup_data[14]", "setup_data[15]",
]
reason = "reserved fields of the candidate beat and the ray setup, which the interface defines as ignored on input"

[[allow]]
what = "unread_input"
names = [
  "hit0_data[8]", "hit0_data[9]", "hit0_data[10]", "hit0_data[11]", "hit0_data[12]", "hit0_data[13]",
  "hit0_data[14]", "hit0_data[15]", "hit0_data[16]", "hit0_data[17]", "hit0_data[18]", "hit0_data[19]",
  "hit0_data[20]", "hit0_data[21]", "hit0_data[22]", "hit0_data[23]", "hit0_data[24]", "hit0_data[25]",
  "hit0_data[26]", "hit0_data[27]", "hit0_data[28]", "hit0_data[29]", "hit0_data[30]", "hit0_data[31]",
  "hit1_data[8]", "hit1_data[9]", "hit1_data[10]", "hit1_data[11]", "hit1_data[12]", "hit1_data[13]",
  "hit1_data[14]", "hit1_data[15]", "hit1_data[16]", "hit1_data[17]", "hit1_data[18]", "hit1_data[19]",
  "hit1_data[20]", "hit1_data[21]", "hit1_data[22]", "hit1_data[23]", "hit1_data[24]", "hit1_data[25]",
  "hit1_data[26]", "hit1_data[27]", "hit1_data[28]", "hit1_data[29]", "hit1_data[30]", "hit1_data[31]",
  "hit2_data[8]", "hit2_data[9]", "hit2_data[10]", "hit2_data[11]", "hit2_data[12]", "hit2_data[13]",
  "hit2_data[14]", "hit2_data[15]", "hit2_data[16]", "hit2_data[17]", "hit2_data[18]", "hit2_data[19]",
  "hit2_data[20]", "hit2_data[21]", "hit2_data[22]", "hit2_data[23]", "hit2_data[24]", "hit2_data[25]",
  "hit2_data[26]", "hit2_data[27]", "hit2_data[28]", "hit2_data[29]", "hit2_data[30]", "hit2_data[31]",
  "hit3_data[8]", "hit3_data[9]", "hit3_data[10]", "hit3_data[11]", "hit3_data[12]", "hit3_data[13]",
  "hit3_data[14]", "hit3_data[15]", "hit3_data[16]", "hit3_data[17]", "hit3_data[18]", "hit3_data[19]",
  "hit3_data[20]", "hit3_data[21]", "hit3_data[22]", "hit3_data[23]", "hit3_data[24]", "hit3_data[25]",
  "hit3_data[26]", "hit3_data[27]", "hit3_data[28]", "hit3_data[29]", "hit3_data[30]", "hit3_data[31]",
]
reason = "the triangle handle of each hit return, which the interface passes to the sorter unused"

[[allow]]
what = "unread_input"
names = [
  "hit0_data[32]", "hit0_data[33]", "hit0_data[34]", "hit0_data[35]", "hit0_data[36]", "hit0_data[37]",
  "hit0_data[38]", "hit0_data[39]", "hit1_data[32]", "hit1_data[33]", "hit1_data[34]", "hit1_data[35]",
  "hit1_data[36]", "hit1_data[37]", "hit1_data[38]", "hit1_data[39]", "hit2_data[32]", "hit2_data[33]",
  "hit2_data[34]", "hit2_data[35]", "hit2_data[36]", "hit2_data[37]", "hit2_data[38]", "hit2_data[39]",
  "hit3_data[32]", "hit3_data[33]", "hit3_data[34]", "hit3_data[35]", "hit3_data[36]", "hit3_data[37]",
  "hit3_data[38]", "hit3_data[39]",
]
reason = "the low byte of each hit distance, which cannot decide a compare with a key, because every key has its low byte clear"

[[allow]]
what = "constant_output"
names = [
  "isect0_data[16]", "isect0_data[17]", "isect0_data[18]", "isect0_data[19]", "isect0_data[20]", "isect0_data[21]",
  "isect0_data[22]", "isect0_data[23]", "isect0_data[47]", "isect1_data[16]", "isect1_data[17]", "isect1_data[18]",
  "isect1_data[19]", "isect1_data[20]", "isect1_data[21]", "isect1_data[22]", "isect1_data[23]", "isect1_data[47]",
  "isect2_data[16]", "isect2_data[17]", "isect2_data[18]", "isect2_data[19]", "isect2_data[20]", "isect2_data[21]",
  "isect2_data[22]", "isect2_data[23]", "isect2_data[47]", "isect3_data[16]", "isect3_data[17]", "isect3_data[18]",
  "isect3_data[19]", "isect3_data[20]", "isect3_data[21]", "isect3_data[22]", "isect3_data[23]", "isect3_data[47]",
]
reason = "bit 31 and the low byte of the ordered key, which are 0 for every key"

[[allow]]
what = "constant_output"
names = [
  "isect0_data[15]", "isect0_data[72]", "isect0_data[73]", "isect0_data[74]", "isect0_data[75]", "isect0_data[76]",
  "isect0_data[77]", "isect0_data[78]", "isect0_data[79]", "isect0_data[80]", "isect0_data[81]", "isect0_data[82]",
  "isect0_data[83]", "isect0_data[84]", "isect0_data[85]", "isect0_data[86]", "isect0_data[87]", "isect0_data[88]",
  "isect0_data[89]", "isect0_data[90]", "isect0_data[91]", "isect0_data[92]", "isect0_data[93]", "isect0_data[94]",
  "isect0_data[95]", "isect1_data[15]", "isect1_data[72]", "isect1_data[73]", "isect1_data[74]", "isect1_data[75]",
  "isect1_data[76]", "isect1_data[77]", "isect1_data[78]", "isect1_data[79]", "isect1_data[80]", "isect1_data[81]",
  "isect1_data[82]", "isect1_data[83]", "isect1_data[84]", "isect1_data[85]", "isect1_data[86]", "isect1_data[87]",
  "isect1_data[88]", "isect1_data[89]", "isect1_data[90]", "isect1_data[91]", "isect1_data[92]", "isect1_data[93]",
  "isect1_data[94]", "isect1_data[95]", "isect2_data[15]", "isect2_data[72]", "isect2_data[73]", "isect2_data[74]",
  "isect2_data[75]", "isect2_data[76]", "isect2_data[77]", "isect2_data[78]", "isect2_data[79]", "isect2_data[80]",
  "isect2_data[81]", "isect2_data[82]", "isect2_data[83]", "isect2_data[84]", "isect2_data[85]", "isect2_data[86]",
  "isect2_data[87]", "isect2_data[88]", "isect2_data[89]", "isect2_data[90]", "isect2_data[91]", "isect2_data[92]",
  "isect2_data[93]", "isect2_data[94]", "isect2_data[95]", "isect3_data[15]", "isect3_data[72]", "isect3_data[73]",
  "isect3_data[74]", "isect3_data[75]", "isect3_data[76]", "isect3_data[77]", "isect3_data[78]", "isect3_data[79]",
  "isect3_data[80]", "isect3_data[81]", "isect3_data[82]", "isect3_data[83]", "isect3_data[84]", "isect3_data[85]",
  "isect3_data[86]", "isect3_data[87]", "isect3_data[88]", "isect3_data[89]", "isect3_data[90]", "isect3_data[91]",
  "isect3_data[92]", "isect3_data[93]", "isect3_data[94]", "isect3_data[95]",
]
reason = "reserved fields of the dispatch word, which the interface drives to 0"

# Clock domain crossings
# The ring handshake crosses in both directions as a request toggle and an acknowledge toggle, each
# through a two-flop synchronizer, while the request and the read data are held stable behind them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_q", "u_ring.req_write"]
to = ["u_regs.ack_rdata", "u_regs.clear_q", "u_regs.count_enable_q", "u_regs.abort_disable_q"]
reason = "the ring request's address, data and direction, held stable until the acknowledge returns and taken in the core only on a new synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
to = ["u_ring.response_data_q"]
reason = "read data held stable until the next request and taken in the ring client only on a new synchronized acknowledge toggle"

# Each domain's synchronized reset is synchronized again into the other domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_core_reset_sync.stage2_q", "u_clock.u_ring_reset_sync.stage2_q"]
to = ["u_ring.u_core_reset_sync.stage1_q", "u_regs.u_ring_reset_sync.stage1_q"]
reason = "each domain's synchronized reset into the other domain"

# Both reset ports are asserted asynchronously and enter their own two-flop synchronizers. The entry
# holds in capture only. Shift mode needs none, because sign-off searches no crossing there, where
# the synchronizer flops only pass scan data.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_clock.u_core_reset_sync.stage1_q", "u_clock.u_ring_reset_sync.stage1_q"]
modes = ["func"]
reason = "asynchronous reset ports into their own synchronizers"

[[crossing]]
scheme = "static"
from = ["u_clock.divider_q"]
to = ["scan_phase"]
reason = "the shift clock divider is held at zero while test_mode is low, so scan_phase is constant in capture"

# Power workload: the busiest stretch of all four contexts emitting
# The workload run reports the 500 ns stretch of its measured window in which all four contexts
# emit most often (figures bench_all_four_busiest_start_ns and _end_ns, edges at 5,280 and
# 5,778 ns). That stretch drew 85.57 mW against 85.47 mW over the whole window (2,700 to 13,700 ns).
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = 5280
to_ns = 5779

# Bumps on the M9 straps
# The 50 um bump array starts at (8, 24.655) um with a VDD bump and alternates in both directions. Each
# bump feeds the three M9 straps of its own rail under its 16 um pad, at three points along each.
# Generated by flow/bump_sources.tcl from the power grid of build/pdn
sources.VDD = [
  ["M9", 9.300, 19.655], ["M9", 9.300, 24.655], ["M9", 9.300, 29.655], ["M9", 14.856, 19.655],
  ["M9", 14.856, 24.655], ["M9", 14.856, 29.655], ["M9", 9.300, 119.655], ["M9", 9.300, 124.655],
  ["M9", 9.300, 129.655], ["M9", 14.856, 119.655], ["M9", 14.856, 124.655], ["M9", 14.856, 129.655],
  ["M9", 53.748, 69.655], ["M9", 53.748, 74.655], ["M9", 53.748, 79.655], ["M9", 59.304, 69.655],
  ["M9", 59.304, 74.655], ["M9", 59.304, 79.655], ["M9", 64.860, 69.655], ["M9", 64.860, 74.655],
  ["M9", 64.860, 79.655], ["M9", 103.752, 19.655], ["M9", 103.752, 24.655], ["M9", 103.752, 29.655],
  ["M9", 109.308, 19.655], ["M9", 109.308, 24.655], ["M9", 109.308, 29.655], ["M9", 114.864, 19.655],
  ["M9", 114.864, 24.655], ["M9", 114.864, 29.655], ["M9", 103.752, 119.655], ["M9", 103.752, 124.655],
  ["M9", 103.752, 129.655], ["M9", 109.308, 119.655], ["M9", 109.308, 124.655], ["M9", 109.308, 129.655],
  ["M9", 114.864, 119.655], ["M9", 114.864, 124.655], ["M9", 114.864, 129.655], ["M9", 153.756, 69.655],
  ["M9", 153.756, 74.655], ["M9", 153.756, 79.655], ["M9", 159.312, 69.655], ["M9", 159.312, 74.655],
  ["M9", 159.312, 79.655], ["M9", 164.868, 69.655], ["M9", 164.868, 74.655], ["M9", 164.868, 79.655],
]
sources.VSS = [
  ["M9", 6.700, 69.655], ["M9", 6.700, 74.655], ["M9", 6.700, 79.655], ["M9", 12.256, 69.655],
  ["M9", 12.256, 74.655], ["M9", 12.256, 79.655], ["M9", 51.148, 19.655], ["M9", 51.148, 24.655],
  ["M9", 51.148, 29.655], ["M9", 56.704, 19.655], ["M9", 56.704, 24.655], ["M9", 56.704, 29.655],
  ["M9", 62.260, 19.655], ["M9", 62.260, 24.655], ["M9", 62.260, 29.655], ["M9", 51.148, 119.655],
  ["M9", 51.148, 124.655], ["M9", 51.148, 129.655], ["M9", 56.704, 119.655], ["M9", 56.704, 124.655],
  ["M9", 56.704, 129.655], ["M9", 62.260, 119.655], ["M9", 62.260, 124.655], ["M9", 62.260, 129.655],
  ["M9", 101.152, 69.655], ["M9", 101.152, 74.655], ["M9", 101.152, 79.655], ["M9", 106.708, 69.655],
  ["M9", 106.708, 74.655], ["M9", 106.708, 79.655], ["M9", 112.264, 69.655], ["M9", 112.264, 74.655],
  ["M9", 112.264, 79.655], ["M9", 151.156, 19.655], ["M9", 151.156, 24.655], ["M9", 151.156, 29.655],
  ["M9", 156.712, 19.655], ["M9", 156.712, 24.655], ["M9", 156.712, 29.655], ["M9", 162.268, 19.655],
  ["M9", 162.268, 24.655], ["M9", 162.268, 29.655], ["M9", 151.156, 119.655], ["M9", 151.156, 124.655],
  ["M9", 151.156, 129.655], ["M9", 156.712, 119.655], ["M9", 156.712, 124.655], ["M9", 156.712, 129.655],
  ["M9", 162.268, 119.655], ["M9", 162.268, 124.655], ["M9", 162.268, 129.655],
]

# Coverage exclusions
[[coverage.exclude]]
module = "mts_context"
text = ["if (take_valid) begin", "state <= (take_count == '0) ? WINDOW_DONE : WINDOW_READ;"]
reason = "ray control takes a ray two cycles after the context shows idle, and by then the window is back in its idle state, so a take never lands in the done state"

[[coverage.exclude]]
module = "mts_regs"
text = ["end else if (count_enable_q) begin", "if (perform) begin"]
reason = "these registers' gated clocks run only when the branch is taken, so the else arm never sees a clock edge"
