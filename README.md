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

The picture shows the routed design of commit c2d71d0: the ray table at
the north-west, the ray state on the south edge beside the lanes, the
eight queue banks in two rows in the middle band, and the contexts and
dispatch toward the east edge.

## Status

The block is routed, has a GDS, and passed the full sign-off in both
modes: **SIGNOFF PASS**, 28 checks passed, on the layout of commit c2d71d0
(runs/signoff.rst). No check failed, so `signoff/pending` and
`tb/pending` hold no rows. The project's own checks below passed on the
same layout. `make signoff` on a clean checkout rebuilt the same netlist
and DEF and passed again.

The RTL is frozen at commit fd99629, where it last changed, and the
outline with it. The die is 223.02 um by 159.30 um
(35,527 um2) around a core of 216.97 um by 154.98 um (33,626 um2). Later
RTL changes need a reason from a report, a review or a failing test.

Every figure below comes from the layout of commit c2d71d0 (RTL of
fd99629) unless the row says otherwise. The run records are in `runs/`.

| Target (specification) | Measured | Run |
|---|---|---|
| Full sign-off, both modes, every group | SIGNOFF PASS, 28 passed, 6 not applicable | runs/signoff.rst |
| Setup at SS with OCV and uncertainty, `func` / `shift` | 19.4 ps / 946.7 ps | runs/signoff.rst |
| Hold at SS and FF, both modes | 2.5 ps worst (FF, both modes) | runs/signoff.rst |
| Static drop at most 3% at 1.25 times the `func` workload's power (2.4% at its own) | VDD 1.25%, VSS 2.19% at 85.47 mW | runs/signoff.rst |
| Coverage at least 90% of lines and branches | 100% of 996 lines and 355 branches, with the listed exclusions | runs/signoff.rst |
| Mutants | 26 of 30 caught, 19 of 20 in control logic | runs/signoff.rst, runs/mutants.rst |
| Setup and hold, router's extraction | `func` SS setup 11.1 ps, FF hold 3.1 ps; `shift` SS setup 944.0 ps, FF hold 3.1 ps | `make timing`, runs/first_full_pass.rst |
| Core clock insertion at most 350 ps, skew at most 80 ps | 316.9 ps, skew 34.3 ps (SS) and 30.4 ps (FF) | `make targets` |
| Shift clock skew at most 80 ps | 37.9 ps worst (`clk_shift0` at FF) | `make targets` |
| Static drop of each shift window, at most 3% at 1.25 times its power | 0.93% worst (group 2, VSS) | `make shift-ir` |
| SLVT at most 28% of cells | 11.4% | `make targets` |
| Hold buffers under 8% of cell area | 1.4% (2,303 cells) | `make targets` |
| Sixteen chains, four per shift clock, within 2% | 798 to 801 flops (0.38%), groups 3,195 to 3,204 | `make check` |
| Every chain shifts, entered from capture with clocks low | SCAN PASS, 16 chains, 12,799 flops, 12,815 links traced against the chain list, eco netlist | `make scan-shift` |
| No unknown control output after reset, four-state | all 10 runs pass | `make four-state` |
| 54% starting utilization, 1.4:1 | 54.18%, 216.97 x 154.98 um core | `make check` |
| Sustained rate, at least 950 beats per 1,000 cycles | 1000 | bench `workload` |
| Beyond-hit candidate leaves no more than 5 cycles after the hit | held by a bench assertion in every run | bench |
| About 50,000 cells | 76,536 cells at synthesis (sign-off's count), 88,233 routed without taps or fill | runs/window_depth.rst, runs/signoff.rst |

## Open items and known weaknesses

- The block has 76,536 cells at synthesis against the planned 50,000.
  Depth 8 is the smallest window depth that meets the sustained rate
  (runs/window_depth.rst). The locked limit of 100,000 cells holds.
- The context's handshake assertions are disabled only while the reset
  is known to be asserted. With Verilator's random initial values
  (`+verilator+rand+reset+2`), the core reset synchronizer can start at
  0, and the assertion at `mts_context.sv` line 484 then fires on the
  first clock edge, before the reset has reached the context. Four of
  eight seeds showed it in the `workload` and `hits` runs. The bench's
  own runs start from zeros in Verilator and from unknown values in the
  four-state simulation, and neither shows it.
- Sign-off's RTL check is not a full proof. In the full run, 658 of
  39,830 compare points rested on 20,000 random cycles.
- Sign-off's DRC ran the deck on 74 of the die's 368 windows, and two
  further draws of 74 passed too, so part of the die was never checked.
  Its LVS traces metal to the cells' pins without extracting devices,
  since ASAP7 has no LVS deck (runs/signoff.rst).
- The VSS drop, 2.19% against 2.4%, keeps the smaller margin. Its worst
  points lie in the south-west, 50 um and more from the nearest VSS bumps.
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
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table of runs, their records and the sign-off figures |

## Building

You need the machine's EDA installation (`$FLOW_HOME` with the ASAP7
platform), Verilator, KLayout, ImageMagick and the `signoff` command,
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
| `make views` | hand-off views in `build/views/`: LEF, Liberty per mode and corner, netlist, SPEF, SDC, GDS, IR maps, chain list |
| `make equiv` | equivalence of the placed netlist against the RTL |
| `make early` | early sign-off of constraints and taps on the placed DEF |
| `make signoff` | everything above to GDS, then the sign-off command, every own check and the views; passes only on SIGNOFF PASS |
| `tb/run_bench.sh` | every testbench run in Verilator |

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
lock, design, bench, coverage and mutant checks, the flow through global
placement with its gate, the floorplan and scan check and equivalence,
then detailed placement and the early sign-off.
