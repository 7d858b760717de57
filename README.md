# Erzincan-MTS micro-triangle sorter

`mts_sorter` is the ray-ordered micro-triangle sorter of a GPU ray-tracing unit. It takes the
candidates that traversal's culling stage lets through, computes a conservative entry distance for
each in two entry lanes, and stores up to 32 per ray for 64 rays in eight SRAM banks. Four sorting
contexts sort each ray's candidates nearest first and hand them to four intersector ports, and a
confirmed hit stops a ray early. The block is built in ASAP7 for a 0.9 GHz core clock at the SS
corner, with full scan shifted by four staggered shift clocks.

![Routed sorter](doc/images/layout.png)

The routed layout of release 1.3, the dispatch stall ECO on release 1.2's routed database (layout of commit 1e2f52e), which at this scale looks like release 1.2's: the ray table in the north-west corner, two rows of back-to-back bank pairs on the north and south edges with a routing channel between the pairs, the ray state on the south edge west of the banks, and the logic filling the rest of the core.

## Targets and results

The figures are release 1.3's, from its release run on a clean checkout of commit f03b11c (sign-off of the level `mts_sorter_eco1` and the own checks of `make signoff`; [Releases, Release 1.3](runs/release.rst#release-1-3)). That run rebuilt release 1.2 byte for byte and built an ECO layout whose every recorded figure equalled the recorded sign-off of commit 1e2f52e. Release 1.2's own figures are in [Releases, Release 1.2](runs/release.rst#release-1-2).

| Target (specification) | Measured | Run |
|---|---|---|
| Full sign-off, both modes, every group | SIGNOFF PASS under the release bars at both levels: `mts_sorter` (release 1.2) 29 passed, `mts_sorter_eco1` 30 passed, lock compared | release run f03b11c |
| ECO: no start cell moved or removed, at most twice the delta added, frozen ports, pins, outline and tree | 0 moved, 0 removed, 324 added (at most 642), frozen 7 of 7, 513 nets rerouted | release run f03b11c |
| Setup at SS with OCV and uncertainty, `func` / `shift` | 17.2 ps / 966.7 ps | release run f03b11c |
| Hold at SS and FF, both modes | 4.7 ps (`func`, FF), 3.3 ps (`shift`, FF) | release run f03b11c |
| Static drop at most 3% at 1.25 times the `func` workload's power (2.4% at its own) | VDD 1.63%, VSS 1.61% at 80.94 mW, over the busiest 500 ns of all four contexts emitting | release run f03b11c |
| Coverage at least 90% of lines and branches | 100% of 1,041 lines and 367 branches, with the listed exclusions | release run f03b11c |
| Mutants, 26 of 30 and 14 of 20 in control logic | 26 of 30, 20 of 20 | release run f03b11c ([Mutants](runs/mutants.rst)) |
| Setup and hold, router's own extraction (not a target; sign-off's figures above rule) | `func` SS setup -2.6 ps at the counter's top bit (sign-off 19.1 ps), FF hold 5.1 ps; `shift` SS setup 965.8 ps, FF hold 4.0 ps | `make timing` at commit 09de374, on the release's layout (byte-equal second build) |
| Die at most 31,203 um2 (release 1.2's) | 31,203 um2, 208.98 x 149.31 um, the ECO's LEF equal to release 1.2's | release run f03b11c, `make lef-check` |
| Every macro has a bump of each rail within half the bump pitch | 25.05 um worst (banks), ray state 20.92 um | `make check`, release run f03b11c |
| Core clock insertion at most 350 ps, skew at most 80 ps | 296.4 ps, skew 32.3 ps (SS) and 32.6 ps (FF) | `make targets`, release run f03b11c |
| Shift clock skew at most 80 ps | 28.7 ps worst (`clk_shift0` at SS) | `make targets`, release run f03b11c |
| Static drop of each shift window, at most 3% at 1.25 times its power | 0.764% worst (group 1, VSS) | `make shift-ir`, release run f03b11c |
| SLVT at most 28% of cells | 9.2% | `make targets`, release run f03b11c |
| Hold buffers under 8% of cell area | 1.3% | `make targets`, release run f03b11c |
| Sixteen chains, four per shift clock, within 2% | 700 to 705 flops (0.71%), groups 2,800 to 2,818 | `make check`, release run f03b11c |
| Every chain shifts, entered from capture with clocks low | SCAN PASS, 16 chains, 11,220 flops | `make scan-shift`, release run f03b11c |
| Chain and stagger description for the test team | 16 chains and 11,220 flops traced in the routed database, same as the chain list | `make views`, [Scan test guide](doc/test.rst) |
| No unknown control output after reset, four-state | all 11 runs pass (the random-start run is left out) | `make four-state`, release run f03b11c |
| Sustained rate, at least 950 beats per 1,000 cycles | 1000 | bench `workload`, release run f03b11c |
| Beyond-hit candidate leaves no more than 5 cycles after the hit | held by a bench assertion in every run | bench, release run f03b11c |
| Early retire after a hit below an offered entry | reason and latency checked against the model in every run | bench, release run f03b11c |
| Dispatch arbitration as the interface states it | checked in every run; `arbitration` reaches all 60 pairs of pointer and set of contexts loaded, and 12 of 12 full loads | bench, release run f03b11c |
| `DISPATCH_STALLS` and `ID` as the interface states them | checked against the model in every run that reads the counters, with directed stall cases | bench, release run f03b11c |
| About 50,000 cells | 59,278 cells in the ECO's synthesis (sign-off's count), 69,027 routed without taps or fill | release run f03b11c ([Area recovery](runs/area_recovery.rst)) |

Against release 1.2, `func` setup fell from 21.4 to 17.2 ps (the worst path is still in lane 1's distance stage, not traced), `shift` hold at FF rose from 2.7 to 3.3 ps, and the clock and drop figures moved by under 1 ps; [Releases, Release 1.3](runs/release.rst#release-1-3) tabulates every margin.

### Checks not applicable

The release run's reports give these reasons, at both levels unless named:

| Check | Reason in the report |
|---|---|
| `antenna` | the kit has no antenna rules |
| `rebuilt` | no [[rebuilt]] view is listed |
| `levels` | no macro is a hardened block with a gds and no netlist |
| `faults` | no [[fault]] is listed for this run |
| `frozen` (`mts_sorter` only) | the configuration freezes nothing; release 1.2 is the start, and the ECO's level freezes it |

## Status

Release 1.3 is commit f03b11c and is signed off at both levels. It adds the `DISPATCH_STALLS` counter (register 0x1E) and the `ID` 0x4D545302 as a functional ECO on release 1.2's routed database ([Sorter specification, Functional ECO: dispatch stall counter](doc/specification.rst); [Dispatch stall ECO](runs/eco1.rst)). Its release run on a clean checkout gave SIGNOFF PASS under the release bars for `mts_sorter` and `mts_sorter_eco1`, every own check passed and every view was written. The RTL of release 1.2 is frozen at commit bee3921, where it last changed; release 1.3's change stands as patches in `eco/dispatch_stalls`, and `make` still builds release 1.2 byte for byte. `make signoff` at commit f217abb also checked release 1.3's netlists, DEF and GDS byte for byte and passed at both levels ([Releases, Release 1.3](runs/release.rst#release-1-3)).

| Release | Commit | What changed | Verdict | Record |
|---|---|---|---|---|
| 1.0 | 03d3298 | First release: RTL frozen at commit fd99629, layout of commit c2d71d0 | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.0](runs/release.rst#release-1-0) |
| 1.1 | 6e8b7fb | Area recovery in release 1.0's outline (RTL of commit bee3921, 60,290 cells against 76,536), layout of commit ad64c7f | SIGNOFF FAIL on mutants alone (25 of 30 with release 1.0's bench), 28 passed, not signed off | [Releases, Release 1.1](runs/release.rst#release-1-1) |
| 1.1.1 | 4ed87ac | Release 1.1 with a stronger bench: dispatch arbitration checked, `arbitration` run, new rays in `lanes` | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.1.1](runs/release.rst#release-1-1-1) |
| 1.2 | 1c58cac | Outline re-derived from the netlist of RTL commit bee3921 (31,203 um2, 12.2% smaller), macros and bumps placed for the smaller core | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.2](runs/release.rst#release-1-2) |
| 1.3 | f03b11c | Dispatch stall counter and new `ID` as a functional ECO on release 1.2's routed database (324 cells added, none moved), layout of commit 1e2f52e | SIGNOFF PASS, release bars, `mts_sorter` 29 passed and `mts_sorter_eco1` 30 passed | [Releases, Release 1.3](runs/release.rst#release-1-3) |

Commits after f03b11c change documents and records, the IR pictures, the analysis scripts (router against sign-off, minimum-RC hold, routed timing, IR pictures) with their Makefile recipes, and add release 1.3's checksums to `make signoff`; not the design, its layout scripts or its sign-off configurations.

## Open items and known weaknesses

Each item is given in full in [Releases, Open after release 1.3](runs/release.rst#open-after-release-1-3), [Open after release 1.2](runs/release.rst#open-after-release-1-2) and [What stays open](runs/release.rst#what-stays-open).

- The mutant check passes at its bar, 26 of 30. Survivors 3 and 15 change no output (argument, and
  a proof for 15), and survivors 25 and 30 change only the work done.
- The arbitration check sees only the loads, so a context passed over looks like one with nothing to
  offer. The `arbitration` run does not require every set of contexts holding an entry.
- The bench checks reads of `DISPATCH_STALLS` while ports stall against a range, not an exact count.
  A missing reset on `ev_stalls` or `stalls_q` would not be seen; by reasoning it would change no
  output once the core reset lasts two cycles. The directed stall cases run inside the `ring`,
  `core_reset` and `ring_reset` runs, since sign-off allows at most 12 bench runs.
- 59,278 cells in the ECO's synthesis (60,290 in release 1.2's), about 10,000 over the planned 50,000
  and inside the locked limit of 100,000. The patched synthesis has 1,012 fewer cells, most of them
  SLVT gates picked for timing; only the delta's cones enter the layout
  ([Dispatch stall ECO, Logic delta](runs/eco1.rst#logic-delta)).
- Hold at FF is timed with the SS RC rules. With sign-off's FF wires scaled to 80%, the ECO's layout
  reads 0.4 ps (`func`) and -1.9 ps (`shift`, at `scan_in[2]`), an estimate that sign-off does not
  check ([Dispatch stall ECO, Hold with wires at 80%](runs/eco1.rst#hold-with-wires-at-80)).
- Setup at `func` SS passes with 17.2 ps, worst inside lane 1's distance stage; the counter's most
  significant bit follows at 19.1 ps. The router's own extraction reads that bit at -2.6 ps (in the
  views' timing): each of the path's 35 stages comes out 0.3 to 3.9 ps slower than with sign-off's
  parasitics, with which the router reads 20.9 ps.
- Hold at FF in `shift` passes with 3.3 ps on one scan link into slope axis 2.
- The worst drop lies at the ray state on both rails (VDD 1.63%, VSS 1.61% against 2.4%), which leaves the
  chip about 0.96% of the 3% at 1.25 times the power for its own path.
- The logic reaches every 25 um tile of the core, but the outermost 10 um bins of the north-east and
  south-east corners hold 0 to 9% logic, the rest filler.
- All four contexts emit together in only 2.6% of the workload, at most 6 cycles in a row.
- Sign-off's RTL check is not a full proof: 181 of 35,093 compare points of the ECO's design rest on
  random cycles.
- DRC checked 63 of the die's 315 windows, and LVS traces metal without extracting devices.
- Sign-off does not verify the divider crossing into `scan_phase`. Gray coding, pulse widths and the
  ring handshake's data are left to the bench.
- The four-state check can miss an unreset register that reaches an output only through `if`.
- Timing on macro paths and the macros' power are estimates (typical-only Liberty views, fixed power).
- The power of the shift windows is estimated by toggle propagation, not from waveforms.
- No ATPG was run and no capture pattern exists, so the scan fault coverage is not known.
- The FF hand-off Liberty views, timed without input drivers, show hold WNS of 5.1 ps (`func`) and
  1.4 ps (`shift`), inside the 8 ps hold uncertainty.
- Synthesis warns that `test_mode` reaches clock pins by two opposing paths, which is safe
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
| `make timing`, `make targets` | routed timing by mode and corner with the router's own extraction, one corner a session (reported, not judged), and clock insertion and skew, SLVT share and hold buffers, failing on a miss |
| `make check`, `make equiv`, `make early` | floorplan, utilization and chain balance on the placed design, equivalence of the placed netlist against the RTL, and early sign-off of constraints and taps on the placed DEF |
| `make scan-shift`, `make shift-ir`, `make four-state`, `make bump-sources` | scan shift simulation of the ECO's final netlist, static drop of each shift stagger window of the ECO's layout, four-state simulation of every bench run on the patched sources, and a check of the sign-off's power sources against the grid |
| `make views` | hand-off views of the ECO's layout in `build/views/`: LEF, Liberty per mode and corner, netlist, SPEF, SDC written by the timer and read back with the views alone, GDS, IR maps, chain list and chain description |
| `make ir-pictures` | pictures of the `func` and worst shift-window IR maps in `doc/images/`, from the last full sign-off and `make shift-ir` |
| `make eco1` | release 1.2's routed database, the patched sources and their synthesis in `build/eco1/`, the logic delta, the ECO stages (add, place, clock, scan, route), repair rounds on sign-off's extraction until its timing and electrical checks pass, and the final database, netlist, DEF and GDS in `build/eco1/final/` |
| `make correlation`, `make min-rc-hold`, `make lef-check` | the router's slack beside sign-off's on sign-off's worst endpoints of the ECO layout, hold at FF with sign-off's wires scaled to 80% (an estimate), and the ECO's LEF held equal to release 1.2's |
| `make signoff` | everything above to GDS for release 1.2 and the ECO, a byte-for-byte check of release 1.2's netlist, DEF and GDS, the sign-off command on both levels, every own check on the ECO's layout and the views, passing only on SIGNOFF PASS at both levels (`SIGNOFF_ARGS=--release` adds the release bars) |
| `tb/run_bench.sh`, `make survivors` | every testbench run in Verilator, and each survivor of the mutant draw applied by hand to a copy of the RTL and run through every bench run, with the proof for survivor 15, in `build/survivors/` |

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench,
coverage and mutant checks, the flow through global placement with its gate, the floorplan and scan
check and equivalence, then detailed placement and the early sign-off.

To rebuild a release, check out its commit (f03b11c for release 1.3, 1c58cac for release 1.2, 4ed87ac for release 1.1.1, 03d3298 for release 1.0) in a
folder of its own and run `make signoff SIGNOFF_ARGS=--release BUILD_CACHE=<an empty folder>`.
Without `BUILD_CACHE` a fresh checkout links `build/` to `/var/cache/mts/build`, which the current
build uses. No tag names any release.
