# Erzincan-MTS micro-triangle sorter

`mts_sorter` is the ray-ordered micro-triangle sorter of a GPU ray-tracing unit. It takes the
candidates that traversal's culling stage lets through, computes a conservative entry distance for
each in two entry lanes, and stores up to 32 per ray for 64 rays in eight SRAM banks. Four sorting
contexts sort each ray's candidates nearest first and hand them to four intersector ports, and a
confirmed hit stops a ray early. The block is built in ASAP7 for a 0.9 GHz core clock at the SS
corner, with full scan shifted by four staggered shift clocks.

![Routed sorter](doc/images/layout.png)

The routed layout of commit ad64c7f (releases 1.1 and 1.1.1), with the queue banks along the north and south edges and the logic between them.

## Targets and results

The figures are release 1.1.1's. Its release run (commit 4ed87ac) rebuilt the layout of commit
ad64c7f byte for byte, so "sign-off ad64c7f" below is the recorded sign-off of that layout
([Sign-off](runs/signoff.rst)), and every make target ran on the same layout.

| Target (specification) | Measured | Run |
|---|---|---|
| Full sign-off, both modes, every group | SIGNOFF PASS under the release bars, 29 passed (release 1.1.1); the recorded run of the layout gave SIGNOFF OPEN on mutants with release 1.0's bench | release run 4ed87ac ([Releases](runs/release.rst#release-1-1-1)); sign-off ad64c7f |
| Setup at SS with OCV and uncertainty, `func` / `shift` | 10.7 ps / 968.0 ps | sign-off ad64c7f |
| Hold at SS and FF, both modes | 3.9 ps worst (FF, both modes) | sign-off ad64c7f |
| Static drop at most 3% at 1.25 times the `func` workload's power (2.4% at its own) | VDD 1.25%, VSS 1.99% at 81.06 mW, over the busiest 500 ns of all four contexts emitting | sign-off ad64c7f; [Power window and static drop](runs/power_window.rst) |
| Coverage at least 90% of lines and branches | 100% of 1,029 lines and 360 branches, with the listed exclusions | sign-off ad64c7f |
| Mutants, 26 of 30 and 14 of 20 in control logic | 26 of 30, 20 of 20, with the bench of release 1.1.1 (25 of 30 with release 1.0's bench) | release run 4ed87ac; sign-off ad64c7f ([Mutants](runs/mutants.rst)) |
| Outline frozen with the RTL (goal) | 35,527 um2, 223.02 x 159.30 um | sign-off ad64c7f, `make check` |
| Setup and hold, router's extraction | `func` SS setup 4.6 ps, FF hold 4.7 ps; `shift` SS setup 964.1 ps, FF hold 4.3 ps | `make timing` |
| Core clock insertion at most 350 ps, skew at most 80 ps | 315.9 ps, skew 35.5 ps (SS) and 32.1 ps (FF) | `make targets` |
| Shift clock skew at most 80 ps | 35.5 ps worst (`clk_shift1` at SS) | `make targets` |
| Static drop of each shift window, at most 3% at 1.25 times its power | 0.72% worst (group 1, VSS) | `make shift-ir` |
| SLVT at most 28% of cells | 10.2% | `make targets` |
| Hold buffers under 8% of cell area | 1.3% (1,654 cells) | `make targets` |
| Sixteen chains, four per shift clock, within 2% | 696 to 701 flops (0.72%), groups 2,785 to 2,804 | `make check` |
| Every chain shifts, entered from capture with clocks low | SCAN PASS, 16 chains, 11,180 flops, 11,196 links traced against the chain list, eco netlist | `make scan-shift` |
| Chain and stagger description for the test team | 16 chains traced in the routed database, same as the chain list | `make views`, [Scan test guide](doc/test.rst) |
| No unknown control output after reset, four-state | all 11 runs pass (the random-start run is left out) | `make four-state` |
| Sustained rate, at least 950 beats per 1,000 cycles | 1000 | bench `workload`, release run 4ed87ac |
| Beyond-hit candidate leaves no more than 5 cycles after the hit | held by a bench assertion in every run | bench, release run 4ed87ac |
| Early retire after a hit below an offered entry | reason and latency checked against the model in every run (at most 4 cycles plus 2 per retire between) | bench, release run 4ed87ac |
| Dispatch arbitration as the interface states it | checked in every run; `arbitration` reaches all 60 pairs of pointer and set of contexts loaded, and 12 of 12 full loads | bench, release run 4ed87ac |
| About 50,000 cells | 60,290 cells at synthesis (sign-off's count), 68,756 routed without taps or fill | sign-off ad64c7f ([Area recovery](runs/area_recovery.rst)) |

## Status

Release 1.1.1 is signed off. Its release run on a clean checkout gave SIGNOFF PASS under the
release bars, every own check passed and every view was written. The RTL is frozen at commit bee3921, where it
last changed. Release 1.2 is in progress on the main branch and has not been run.

| Release | Commit | What changed | Verdict | Record |
|---|---|---|---|---|
| 1.0 | 03d3298 | First release: RTL frozen at commit fd99629, layout of commit c2d71d0 | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.0](runs/release.rst#release-1-0) |
| 1.1 | 6e8b7fb | Area recovery in release 1.0's outline (RTL of commit bee3921, 60,290 cells against 76,536), layout of commit ad64c7f | SIGNOFF FAIL on mutants alone (25 of 30 with release 1.0's bench), 28 passed, not signed off | [Releases, Release 1.1](runs/release.rst#release-1-1) |
| 1.1.1 | 4ed87ac | Release 1.1 with a stronger bench: dispatch arbitration checked, `arbitration` run, new rays in `lanes` | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.1.1](runs/release.rst#release-1-1-1) |
| 1.2 | in progress | outline re-derived from the netlist of RTL commit bee3921, macros and bumps placed for the smaller core | not yet run | [Releases, Release 1.2](runs/release.rst#release-1-2) |

## Open items and known weaknesses

Each item is given in full in [Releases, What stays open](runs/release.rst#what-stays-open).

- The mutant check passes at its bar, 26 of 30. Survivors 3 and 15 change no output (argument, and
  a proof for 15), and survivors 25 and 30 change only the work done.
- The arbitration check sees only the loads, so a context passed over looks like one with nothing to
  offer. The `arbitration` run does not require every set of contexts holding an entry.
- 60,290 cells at synthesis, about 10,000 over the planned 50,000 and inside the locked limit of 100,000.
- Hold at FF is timed with the SS RC rules. Wires scaled to 80% gave an FF hold WNS of 4.0 ps
  (`func`) and 1.0 ps (`shift`), inside the 8 ps hold uncertainty.
- Setup at `func` SS passes with 10.7 ps (19.4 ps in release 1.0), worst from gather into the slope stage.
- The VSS drop (1.99% against 2.4%, set by the bump pattern) leaves the chip 0.52% of the 3% for its own VSS path.
- All four contexts emit together in only 2.6% of the workload, at most 6 cycles in a row.
- Sign-off's RTL check is not a full proof: 181 of 34,973 compare points rest on random cycles.
- DRC checked 74 of the die's 368 windows, and LVS traces metal without extracting devices.
- Sign-off does not verify the divider crossing into `scan_phase`. Gray coding, pulse widths and the
  ring handshake's data are left to the bench.
- The four-state check can miss an unreset register that reaches an output only through `if`.
- Timing on macro paths and the macros' power are estimates (typical-only Liberty views, fixed power).
- The power of the shift windows is estimated by toggle propagation, not from waveforms.
- No ATPG was run and no capture pattern exists, so the scan fault coverage is not known.
- The FF hand-off Liberty views, timed without input drivers, show hold WNS of -0.9 ps (`func`) and
  -1.1 ps (`shift`). A chip must give the functional inputs at least a `BUFx4`'s delay.
- Synthesis warns 21 times that `test_mode` reaches clock pins by two opposing paths, which is safe
  because `test_mode` changes only with every clock stopped low.

## Building

You need the machine's EDA installation (`$FLOW_HOME` with the ASAP7 platform), Verilator, KLayout,
ImageMagick, Python 3 with NumPy (for the IR pictures) and the `signoff` command, which is the
project's sign-off. [Tools of the flow](tools/README.rst) names the tool that runs each step. A stage
is rerun when the content of its inputs changes.

| Command | Result |
|---|---|
| `make synth`, `make breakdown` | synthesized netlist in `build/synth/`, and cells and area by unit from a synthesis with the units kept apart, with flip-flops by register group |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | floorplan, grid, scan, placement and report in `build/detail_place/`, then clock trees, routing and the timing ECO, each in its own folder, and the GDS of the eco stage in `build/eco/mts_sorter.gds` |
| `make timing`, `make targets` | routed timing by mode and corner, and clock insertion and skew, SLVT share and hold buffers, failing on a miss |
| `make check`, `make equiv`, `make early` | floorplan, utilization and chain balance on the placed design, equivalence of the placed netlist against the RTL, and early sign-off of constraints and taps on the placed DEF |
| `make scan-shift`, `make shift-ir`, `make four-state`, `make bump-sources` | scan shift simulation of the eco netlist, static drop of each shift stagger window, four-state simulation of every bench run, and a check of the sign-off's power sources against the grid |
| `make views` | hand-off views in `build/views/`: LEF, Liberty per mode and corner, netlist, SPEF, SDC written by the timer and read back with the views alone, GDS, IR maps, chain list and chain description |
| `make ir-pictures` | pictures of the `func` and worst shift-window IR maps in `doc/images/`, from the last full sign-off and `make shift-ir` |
| `make signoff` | everything above to GDS, then the sign-off command, every own check and the views, passing only on SIGNOFF PASS (`SIGNOFF_ARGS=--release` adds the release bars) |
| `tb/run_bench.sh`, `make survivors` | every testbench run in Verilator, and each survivor of the mutant draw applied by hand to a copy of the RTL and run through every bench run, with the proof for survivor 15, in `build/survivors/` |

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench,
coverage and mutant checks, the flow through global placement with its gate, the floorplan and scan
check and equivalence, then detailed placement and the early sign-off.

To rebuild a release, check out its commit (4ed87ac for release 1.1.1, 03d3298 for release 1.0) in a
folder of its own and run `make signoff SIGNOFF_ARGS=--release BUILD_CACHE=<an empty folder>`.
Without `BUILD_CACHE` a fresh checkout links `build/` to `/var/cache/mts/build`, which the current
build uses. No tag names any release.
