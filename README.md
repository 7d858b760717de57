# Erzincan-MTS micro-triangle sorter

`mts_sorter` is the ray-ordered micro-triangle sorter of a GPU ray-tracing unit. It takes the
candidates that traversal's culling stage lets through, computes a conservative entry distance for
each in two entry lanes, and stores up to 32 per ray for 64 rays in eight SRAM banks. Four sorting
contexts sort each ray's candidates nearest first and hand them to four intersector ports, and a
confirmed hit stops a ray early. The block is built in ASAP7 for a 0.9 GHz core clock at the SS
corner, with full scan shifted by four staggered shift clocks.

![Routed sorter](doc/images/layout.png)

The routed layout of the dispatch stall ECO on release 1.2 (commit 1e2f52e), which at this scale looks like release 1.2's: the ray table in the north-west corner, two rows of back-to-back bank pairs on the north and south edges with a routing channel between the pairs, the ray state on the south edge west of the banks, and the logic filling the rest of the core.

## Targets and results

The figures are release 1.2's, from the recorded sign-off of the layout of commit add0409 ([Sign-off](runs/signoff.rst)) and the own checks of `make signoff` on it. The release run of commit 1c58cac rebuilt that layout byte for byte and gave the same figures.

| Target (specification) | Measured | Run |
|---|---|---|
| Full sign-off, both modes, every group | SIGNOFF PASS under the release bars, 29 passed, lock compared | release run 1c58cac ([Releases](runs/release.rst#release-1-2)); sign-off add0409 |
| Setup at SS with OCV and uncertainty, `func` / `shift` | 21.4 ps / 966.8 ps | sign-off add0409 |
| Hold at SS and FF, both modes | 4.7 ps (`func`, FF), 2.7 ps (`shift`, FF) | sign-off add0409 |
| Static drop at most 3% at 1.25 times the `func` workload's power (2.4% at its own) | VDD 1.63%, VSS 1.61% at 80.91 mW, over the busiest 500 ns of all four contexts emitting | sign-off add0409 |
| Coverage at least 90% of lines and branches | 100% of 1,029 lines and 360 branches, with the listed exclusions | sign-off add0409 |
| Mutants, 26 of 30 and 14 of 20 in control logic | 26 of 30, 20 of 20 | sign-off add0409 ([Mutants](runs/mutants.rst)) |
| Outline at 54% from the netlist at RTL freeze (goal on the die area) | 31,203 um2, 208.98 x 149.31 um, 53.99% | sign-off add0409, `make check` ([Outline and floorplan of release 1.2](runs/outline_12.rst)) |
| Every macro has a bump of each rail within half the bump pitch | 25.05 um worst (banks), ray state 20.92 um | `make check` |
| Setup and hold, router's extraction | `func` SS setup 13.9 ps, FF hold 5.1 ps; `shift` SS setup 966.0 ps, FF hold 4.4 ps | `make timing` |
| Core clock insertion at most 350 ps, skew at most 80 ps | 295.6 ps, skew 31.6 ps (SS) and 32.6 ps (FF) | `make targets` |
| Shift clock skew at most 80 ps | 28.4 ps worst (`clk_shift0` at SS) | `make targets` |
| Static drop of each shift window, at most 3% at 1.25 times its power | 0.77% worst (group 1, VSS) | `make shift-ir` |
| SLVT at most 28% of cells | 9.2% | `make targets` |
| Hold buffers under 8% of cell area | 1.4% (1,744 cells) | `make targets` |
| Sixteen chains, four per shift clock, within 2% | 696 to 701 flops (0.72%), groups 2,786 to 2,801 | `make check` |
| Every chain shifts, entered from capture with clocks low | SCAN PASS from an unknown and from a random start, 16 chains, 11,180 flops, 11,196 links traced against the chain list | `make scan-shift` |
| Chain and stagger description for the test team | 16 chains traced in the routed database, same as the chain list | `make views`, [Scan test guide](doc/test.rst) |
| No unknown control output after reset, four-state | all 11 runs pass (the random-start run is left out) | `make four-state` |
| Sustained rate, at least 950 beats per 1,000 cycles | 1000 | bench `workload`, sign-off add0409 |
| Beyond-hit candidate leaves no more than 5 cycles after the hit | held by a bench assertion in every run | bench, sign-off add0409 |
| Early retire after a hit below an offered entry | reason and latency checked against the model in every run (at most 4 cycles plus 2 per retire between) | bench, sign-off add0409 |
| Dispatch arbitration as the interface states it | checked in every run; `arbitration` reaches all 60 pairs of pointer and set of contexts loaded, and 12 of 12 full loads | bench, sign-off add0409 |
| About 50,000 cells | 60,290 cells at synthesis (sign-off's count), 68,703 routed without taps or fill | sign-off add0409 ([Area recovery](runs/area_recovery.rst)) |

Against release 1.1.1, setup, insertion, the worse rail's drop and the die improved, and the VDD drop, `shift` hold at FF and the shift window drop fell; [Releases, Release 1.2](runs/release.rst#release-1-2) tabulates every margin and gives the cause of each that fell.

## Status

Release 1.2 is commit 1c58cac and is signed off. Its release run on a clean checkout gave SIGNOFF PASS under the release bars, every own check passed and every view was written. The RTL is frozen at commit bee3921, where it last changed, and release 1.1.1 stays buildable from its own commit.

| Release | Commit | What changed | Verdict | Record |
|---|---|---|---|---|
| 1.0 | 03d3298 | First release: RTL frozen at commit fd99629, layout of commit c2d71d0 | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.0](runs/release.rst#release-1-0) |
| 1.1 | 6e8b7fb | Area recovery in release 1.0's outline (RTL of commit bee3921, 60,290 cells against 76,536), layout of commit ad64c7f | SIGNOFF FAIL on mutants alone (25 of 30 with release 1.0's bench), 28 passed, not signed off | [Releases, Release 1.1](runs/release.rst#release-1-1) |
| 1.1.1 | 4ed87ac | Release 1.1 with a stronger bench: dispatch arbitration checked, `arbitration` run, new rays in `lanes` | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.1.1](runs/release.rst#release-1-1-1) |
| 1.2 | 1c58cac | Outline re-derived from the netlist of RTL commit bee3921 (31,203 um2, 12.2% smaller), macros and bumps placed for the smaller core | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.2](runs/release.rst#release-1-2) |

### Release 1.3: dispatch stall counter as a functional ECO (open)

Release 1.3 adds the `DISPATCH_STALLS` counter (register 0x1E) and the `ID` 0x4D545302 as a
functional ECO on release 1.2's routed database ([Sorter specification, Functional ECO: dispatch
stall counter](doc/specification.rst); [Dispatch stall ECO](runs/eco1.rst)). `make eco1` rebuilds
release 1.2 byte for byte, synthesizes the patched RTL, derives the 321-cell delta from that
synthesis and runs the ECO stages on the routed database. It is not signed off yet:

- The first full sign-off of the ECO, at commit 524cdcc, gave SIGNOFF FAIL on clocks (clock slew
  76 ps at TT against 60 at the four `ev_stalls` flops) and electrical (slew 388 ps against 320 at
  the `scan_out[2]` buffer, and `scan_en` reaching the new clock gate without a buffer). Release
  1.2 passed again in the same run. The causes and fixes are in [Dispatch stall ECO, First full
  sign-off](runs/eco1.rst#first-full-sign-off).
- The layout of commit 1e2f52e, with the fixes, passes sign-off's parasitics, slack and
  electrical checks (`func` SS setup 17.2 ps, FF hold 4.7 ps `func` and 3.3 ps `shift`), and every
  own check run on it passes: core insertion 296.4 ps, skew 32.3 / 32.6 ps, shift skew 28.7 ps
  worst, SLVT 9.2%, hold buffers 1.3%, chains 700 to 705 (groups 2,800 to 2,818), SCAN PASS on 16
  chains of 11,220 flops, worst shift window drop 0.764%, the four-state runs. Its full sign-off
  (`signoff run --record`, the ECO level alone) gave SIGNOFF PASS, 29 passed
  ([Dispatch stall ECO, Full sign-off of the final layout](runs/eco1.rst#full-sign-off-of-the-final-layout)).
  `make signoff`, which runs both levels in one command, was not run again on this layout.
- The ECO's bench, coverage and mutant checks passed on the patched copy (design 14 of 14, bench
  17 of 17, 100% of 1,041 lines and 367 branches, mutants 26 of 30 and 20 of 20), and CI passed at
  commit 1e2f52e.
- No release run of 1.3 on a clean checkout has been made.
- Weaknesses of the ECO: with sign-off's FF wires scaled to 80%, hold reads 0.3 ps (`func`) and
  -1.9 ps (`shift`), an estimate only ([Dispatch stall ECO, Hold with wires at
  80%](runs/eco1.rst#hold-with-wires-at-80)); the router reads the `scan_phase` outputs against
  a different clock edge than sign-off, not looked into; the bench checks reads during stalls
  against a range, and a missing reset on `ev_stalls` or `stalls_q` would not be seen; the
  test-enable guard of the scan stage was not run on a bad input. The ECO's synthesis gives
  59,278 cells against release 1.2's 60,290 (sign-off's count); the delta is taken by register
  cones, so this does not enter the layout, and the cause was not looked into.

## Open items and known weaknesses

Each item is given in full in [Releases, What stays open](runs/release.rst#what-stays-open), and the changes of release 1.2 in [Releases, Open after release 1.2](runs/release.rst#open-after-release-1-2).

- The mutant check passes at its bar, 26 of 30. Survivors 3 and 15 change no output (argument, and
  a proof for 15), and survivors 25 and 30 change only the work done.
- The arbitration check sees only the loads, so a context passed over looks like one with nothing to
  offer. The `arbitration` run does not require every set of contexts holding an entry.
- 60,290 cells at synthesis, about 10,000 over the planned 50,000 and inside the locked limit of 100,000.
- Hold at FF is timed with the SS RC rules. On release 1.1's layout, wires scaled to 80% gave an FF
  hold WNS of 4.0 ps (`func`) and 1.0 ps (`shift`); this was not measured again on release 1.2.
- Hold at FF in `shift` passes with 2.7 ps on one scan link from the ring client's shift leg. Sign-off's
  extraction reads the group trunk 29 ps slower than the router's, so the flow's ECO sees 49.9 ps there.
- Setup at `func` SS passes with 21.4 ps (10.7 ps in release 1.1.1), worst inside lane 1's distance stage.
- The worst drop lies at the ray state on both rails (VDD 1.63%, VSS 1.61% against 2.4%), which leaves the
  chip about 0.96% of the 3% at 1.25 times the power for its own path.
- The logic reaches every 25 um tile of the core, but the outermost 10 um bins of the north-east and
  south-east corners hold 0 to 9% logic, the rest filler.
- All four contexts emit together in only 2.6% of the workload, at most 6 cycles in a row.
- Sign-off's RTL check is not a full proof: 184 of 34,973 compare points rest on random cycles.
- DRC checked 63 of the die's 315 windows, and LVS traces metal without extracting devices.
- Sign-off does not verify the divider crossing into `scan_phase`. Gray coding, pulse widths and the
  ring handshake's data are left to the bench.
- The four-state check can miss an unreset register that reaches an output only through `if`.
- Timing on macro paths and the macros' power are estimates (typical-only Liberty views, fixed power).
- The power of the shift windows is estimated by toggle propagation, not from waveforms.
- No ATPG was run and no capture pattern exists, so the scan fault coverage is not known.
- The FF hand-off Liberty views, timed without input drivers, show hold WNS of 5.1 ps (`func`) and
  0.8 ps (`shift`), inside the 8 ps hold uncertainty.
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

To rebuild a release, check out its commit (1c58cac for release 1.2, 4ed87ac for release 1.1.1, 03d3298 for release 1.0) in a
folder of its own and run `make signoff SIGNOFF_ARGS=--release BUILD_CACHE=<an empty folder>`.
Without `BUILD_CACHE` a fresh checkout links `build/` to `/var/cache/mts/build`, which the current
build uses. No tag names any release.
