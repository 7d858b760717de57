# Erzincan-MTS micro-triangle sorter

`mts_sorter` is the ray-ordered micro-triangle sorter of a GPU ray-tracing
unit. It takes the candidates that traversal's culling stage lets through,
computes a conservative entry distance for each in two entry lanes, stores
up to 32 per ray for 64 rays in eight SRAM banks, sorts each ray's
candidates nearest first in four sorting contexts, and hands them to four
intersector ports. A confirmed hit stops a ray early. The block is built
in ASAP7 for a 0.9 GHz core clock at the SS corner, with full scan shifted
by four staggered shift clocks.

![Routed sorter](doc/images/layout.png)

The picture shows the routed design of release 1.0, which is the layout of
commit c2d71d0: the ray table at the north-west, the ray state on the south
edge beside the lanes, the eight queue banks in two rows in the middle
band, and the contexts and dispatch toward the east edge.

## Status

**Release 1.0 is commit 03d3298** (tag `v1.0`). `make signoff
SIGNOFF_ARGS=--release` ran on a clean checkout of that commit with an empty
build folder. It rebuilt the design from synthesis to GDS and gave
**SIGNOFF PASS** under the sign-off command's release bars, with 29 checks
passed and every figure within 2% of `runs/signoff.csv`. Every own check
passed, and `make views` wrote the hand-off views (runs/release.rst). The
rebuilt netlists, DEF and GDS are the same files byte for byte as those of
the layout that first passed the full sign-off (commit c2d71d0, with the
GDS merge of commit bd43535). No check failed, so `signoff/pending` and
`tb/pending` hold no rows. CI (`.ci/run` on a clean clone, empty home
folder) passed at commit 03d3298 in 938 s. The commits after 03d3298
change only documents, run records and the pictures of the IR maps.

The RTL is frozen at commit fd99629, where it last changed. The outline was
frozen with it and stands in the locked limits as a goal (`die_area_um2` at
most 35,528). The floorplan takes the die of 223.02 um by 159.30 um
(35,527 um2) as fixed figures, around a core of 216.97 um by 154.98 um
(33,626 um2), and `make check` fails on any other die. Later RTL changes
need a reason from a report, a review or a failing test.

The sign-off report gives five checks as not applicable, for these reasons.

| Check | Reason given by the report |
|---|---|
| frozen | the configuration freezes nothing, since no ECO has been asked for |
| antenna | the kit has no antenna rules |
| rebuilt | no `[[rebuilt]]` view is listed, because no view is committed and `make views` builds them all |
| levels | no macro is a hardened block with a GDS and no netlist, since the block is flat and its macros are SRAMs |
| faults | no `[[fault]]` is listed for this run |

Every figure below comes from the release run unless the row says
otherwise. The run records are in `runs/`.

| Target (specification) | Measured | Run |
|---|---|---|
| Full sign-off, both modes, every group, release bars | SIGNOFF PASS, 29 passed, 5 not applicable | runs/signoff.rst |
| Setup at SS with OCV and uncertainty, `func` / `shift` | 19.4 ps / 946.7 ps | runs/signoff.rst |
| Hold at SS and FF, both modes | 2.5 ps worst (FF, both modes) | runs/signoff.rst |
| Static drop at most 3% at 1.25 times the `func` workload's power (2.4% at its own) | VDD 1.25%, VSS 2.19% at 85.57 mW, over the busiest 500 ns of all four contexts emitting | runs/signoff.rst, runs/power_window.rst |
| Coverage at least 90% of lines and branches | 100% of 996 lines and 355 branches, with the listed exclusions | runs/signoff.rst |
| Mutants | 26 of 30 caught, 20 of 20 in control logic | runs/signoff.rst, runs/mutants.rst |
| Outline frozen with the RTL (goal) | 35,527 um2, 223.02 x 159.30 um | runs/signoff.rst, `make check` |
| Setup and hold, router's extraction | `func` SS setup 11.1 ps, FF hold 3.1 ps; `shift` SS setup 944.0 ps, FF hold 3.1 ps | `make timing` on the layout of commit c2d71d0, runs/first_full_pass.rst |
| Core clock insertion at most 350 ps, skew at most 80 ps | 316.9 ps, skew 34.3 ps (SS) and 30.4 ps (FF) | `make targets` |
| Shift clock skew at most 80 ps | 37.9 ps worst (`clk_shift0` at FF) | `make targets` |
| Static drop of each shift window, at most 3% at 1.25 times its power | 0.93% worst (group 2, VSS) | `make shift-ir` |
| SLVT at most 28% of cells | 11.4% | `make targets` |
| Hold buffers under 8% of cell area | 1.4% (2,303 cells) | `make targets` |
| Sixteen chains, four per shift clock, within 2% | 798 to 801 flops (0.38%), groups 3,195 to 3,204 | `make check` |
| Every chain shifts, entered from capture with clocks low | SCAN PASS, 16 chains, 12,799 flops, 12,815 links traced against the chain list, eco netlist | `make scan-shift` |
| Chain and stagger description for the test team | 16 chains traced in the routed database, 1,148 buffers and inverters, same as the chain list | `make views`, doc/test.rst |
| No unknown control output after reset, four-state | all 10 runs pass (the random-start run is left out) | `make four-state` |
| Floorplan utilization against the frozen core | 54.18% at the first synthesis | `make check` |
| Sustained rate, at least 950 beats per 1,000 cycles | 1000 | bench `workload` |
| Beyond-hit candidate leaves no more than 5 cycles after the hit | held by a bench assertion in every run | bench |
| Early retire after a hit below an offered entry | reason and latency checked against the model in every run (at most 4 cycles plus 2 per retire between) | bench |
| About 50,000 cells | 76,536 cells at synthesis (sign-off's count), 88,233 routed without taps or fill | runs/window_depth.rst, runs/signoff.rst |

## Open items and known weaknesses

- The block has 76,536 cells at synthesis against the planned 50,000.
  Depth 8 is the smallest window depth that meets the sustained rate
  (runs/window_depth.rst). The locked limit of 100,000 cells holds.
- Mutants 24 and 30 survive and change only the work done. Mutant 24 reads
  the ray table on every cycle. A bench monitor on the macro's enables
  caught it, but sign-off's design check does not allow the bench to reach
  inside the design, so the monitor was taken out. Mutant 30 reads entries
  that a hit removed again in a later pass. No port or counter shows the
  extra reads, and the cycles they cost are hidden by the contexts'
  contention for the banks (runs/mutants.rst). Mutants 4 and 17 cannot
  change an output.
- The VSS drop, 2.19% against 2.4%, keeps the smaller margin. Its cause is
  the bump pattern, not the grid. The ray state memory draws the most
  current 11 um from a VDD bump and 44 um from the nearest VSS bump, and
  with the bump sites exchanged the two rails swap their drops
  (runs/power_window.rst). At 1.25 times the power this leaves 0.26% of
  the 3% for the chip's own VSS path (doc/integration.rst).
- All four contexts emit together in only 2.6% of the workload's window,
  and never for more than 6 cycles in a row. The `func` power window is
  the busiest 500 ns of it, which drew 0.12% more than the whole window. A
  stretch at the start of the window drew 86.02 mW, 0.5% more, with a
  lower VSS drop.
- Sign-off's RTL check is not a full proof. 658 of 39,830 compare points
  rested on 20,000 random cycles.
- Sign-off's DRC ran the deck on 74 of the die's 368 windows, and two
  further draws of 74 passed too, so part of the die was never checked.
  Its LVS traces metal to the cells' pins without extracting devices,
  since ASAP7 has no LVS deck (runs/signoff.rst).
- The crossing of the test clock divider into `scan_phase` is listed as
  static with a reason and is not verified by sign-off. Gray coding,
  pulse widths and the stability of the ring handshake's data are left to
  the bench (`ring`, `core_reset`, `ring_reset`).
- The four-state check of control outputs can miss an unreset register
  that reaches an output only through `if` conditions, which the
  simulator takes as false when unknown. A register planted without its
  reset in the ring client was caught by the `hits` run's scoreboard but
  not by the unknown-output check (runs/own_checks.rst).
- The macros' Liberty views are typical only, so every timing figure on a
  path to or from a macro is an estimate, derated by 10%. The macros'
  power in the workload is the specification's fixed figure per macro.
- The power of the shift windows is estimated by the timer's toggle
  propagation from the flops' simulated toggle rates, not from waveforms.
- No ATPG was run and no capture pattern exists, so the fault coverage of
  the scan chains is not known. No simulation leaves shift or captures
  (doc/test.rst).
- The hand-off Liberty view of `shift` at FF is written from timing
  without the ports' driving cells, which shows a hold WNS of -5.6 ps.
  The path is `setup_data[139]` into the setup skid buffer, timed against
  `clk_shift3` with no minimum input delay and an ideal input edge.
  Sign-off, with the specification's `BUFx4` driver on every input,
  passes hold at 2.5 ps. A chip that drives the functional inputs in
  shift must give them at least that driver's delay.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the three SRAM macros |
| `model/` | reference model used by the testbench's scoreboard |
| `tb/` | self-checking testbench and its run list |
| `tests/scan/` | scan shift simulation of a stitched netlist |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | layout scripts, one per stage, and the flow's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, scan test guide and review table |
| `runs/` | table of runs, their records and the sign-off figures |

## Building

You need the machine's EDA installation (`$FLOW_HOME` with the ASAP7
platform), Verilator, KLayout, ImageMagick, Python 3 with NumPy (for the IR
pictures) and the `signoff` command,
which is the project's sign-off. The tools that run each step are named
in `tools/README.rst`. A fresh checkout links `build/` into
`/var/cache/mts/build`. Stages are rerun when the content of their inputs
changes.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, grid, scan, placement and report in `build/detail_place/` |
| `make cts`, `make route`, `make eco` | clock trees, routing and the timing ECO, each in its own folder |
| `make gds` | GDS of the eco stage, `build/eco/mts_sorter.gds` |
| `make timing` | routed timing by mode and corner |
| `make targets` | clock insertion and skew, SLVT share and hold buffers, failing on a miss |
| `make check` | floorplan, utilization and chain balance on the placed design |
| `make scan-shift` | scan shift simulation of the eco netlist |
| `make shift-ir` | static drop of each shift stagger window |
| `make four-state` | four-state simulation of every bench run |
| `make bump-sources` | checks the sign-off's power sources against the grid |
| `make views` | hand-off views in `build/views/`: LEF, Liberty per mode and corner, netlist, SPEF, SDC written by the timer and read back with the views alone, GDS, IR maps, chain list and chain description |
| `make ir-pictures` | pictures of the `func` and worst shift-window IR maps in `doc/images/`, from the last full sign-off and `make shift-ir` |
| `make equiv` | equivalence of the placed netlist against the RTL |
| `make early` | early sign-off of constraints and taps on the placed DEF |
| `make signoff` | everything above to GDS, then the sign-off command, every own check and the views; passes only on SIGNOFF PASS. `SIGNOFF_ARGS=--release` adds the release bars |
| `tb/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
lock, design, bench, coverage and mutant checks, the flow through global
placement with its gate, the floorplan and scan check and equivalence,
then detailed placement and the early sign-off.
