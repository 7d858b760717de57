# Erzincan-MTS micro-triangle sorter

`mts_sorter` is the ray-ordered micro-triangle sorter of a GPU ray-tracing
unit. It takes the candidates that traversal's culling stage lets through,
computes a conservative entry distance for each in two entry lanes, stores
up to 32 per ray for 64 rays in eight SRAM banks, sorts each ray's
candidates nearest first in four sorting contexts, and hands them to four
intersector ports. A confirmed hit stops a ray early. The block is built
in ASAP7 for a 0.9 GHz core clock at the SS corner, with full scan shifted
by four staggered shift clocks.

![Placed sorter](doc/images/placed.png)

The picture shows the placed design of commit 4787006: the ray table at
the north-west, the eight queue banks in two rows in the middle band, and
the contexts and dispatch toward the east edge.

## Status

The RTL, testbench, constraints and the flow through detailed placement
with scan are in place. The clock trees, routing, GDS and the full
sign-off are not done yet, so the block is **not signed off**.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS with OCV, `func`, 1.111 ns | -22.0 ps WNS after placement, ideal clocks | placement at depth 8, commit 4787006 |
| Setup at SS with OCV, `shift` | not measured | |
| Hold at SS and FF, both modes | not measured (no hold repair before the clock tree) | |
| Core clock insertion at most 350 ps, skew at most 80 ps | not built | |
| Shift clock skew at most 80 ps | not built | |
| Static IR drop at most 3% at 1.25 times each mode's power | not measured | |
| SLVT at most 28% of cells | 7.4% after placement | placement at depth 8, commit 4787006 |
| Hold buffers under 8% of cell area | not measured | |
| Sustained rate, at least 950 beats per 1,000 cycles | 1000 | bench `workload`, commit c1e0ca6 |
| Beyond-hit candidate leaves no more than 5 cycles after the hit | held by a bench assertion in every run | bench, commit c1e0ca6 |
| About 50,000 cells | 76,088 cells at synthesis, depth 8 | runs/window_depth.rst |
| 54% starting utilization, 1.4:1 | 54.18%, 216.97 x 154.98 um core | placement at depth 8, commit 4787006 |
| Sixteen chains, four per shift clock, within 2% | 798 to 802 flops, groups within 0.26% | placement at depth 8, commit 4787006 |

Open items are listed in `signoff/pending` and `tb/pending`, and the run
records in `runs/` give the figures behind each row.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the three SRAM macros |
| `model/` | reference model used by the testbench's scoreboard |
| `tb/` | self-checking testbench and its run list |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | layout scripts, one per stage, and the flow's checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table of runs and their records |

## Building

You need the machine's EDA installation (`$FLOW_HOME` with the ASAP7
platform), Verilator, and the `signoff` command, which is the project's
sign-off. The tools that run each step are named in `tools/README.rst`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, grid, scan, placement and report in `build/detail_place/` |
| `make equiv` | equivalence of the placed netlist against the RTL |
| `make check` | floorplan and scan targets held on the placed design |
| `make early` | early sign-off of constraints and taps on the placed DEF |
| `tb/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
lock, design, bench and mutant checks, the flow through global placement
with its gate, the floorplan and scan check and equivalence, then
detailed placement and the early sign-off.
