# Erzincan-MTS micro-triangle sorter

`mts_sorter` is the ray-ordered micro-triangle sorter of a GPU ray-tracing unit. It takes the
candidates that traversal's culling stage lets through, computes a conservative entry distance for
each in two entry lanes, and stores up to 32 per ray for 64 rays in eight SRAM banks. Four sorting
contexts sort each ray's candidates nearest first and hand them to four intersector ports, and a
confirmed hit stops a ray early. The block is built in ASAP7 for a 0.9 GHz core clock at the SS
corner, with full scan shifted by four staggered shift clocks.

![Routed sorter](doc/images/layout.png)

The routed layout of the repair release (level `mts_sorter_eco4`), a new layout of the patched sources in release 1.2's outline with release 1.2's pins (layout of commit 0429096): the ray table in the north-west corner, two rows of back-to-back bank pairs on the north and south edges with a routing channel between the pairs, the ray state on the south edge west of the banks, and the logic and 60 spare clusters filling the rest of the core.

## Targets and results

The figures are the repair release's, from the full sign-off of `mts_sorter_eco4` with `--record` at commit 0429096 and the own checks that `make signoff` runs, each run one by one on the same layout ([Repair release](runs/eco4.rst)). That is not a release run. Release 1.4, the last signed-off release, has its figures in [Releases, Release 1.4](runs/release.rst#release-1-4), and earlier releases theirs in [Releases](runs/release.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| Full sign-off, both modes, every group | SIGNOFF PASS, 30 passed, for `mts_sorter_eco4` with `--record`, lock compared; the frozen check holds release 1.2's ports, pins, pin order and outline, and the seven deliberate faults fail the bench | full sign-off, commit 0429096 |
| Spare cells, about 60 clusters and 800 cells, a cluster within about 15 um of every logic cell | 60 clusters of 14 LVT cells (840 with the tie cells), farthest logic cell 15.5 um from a cluster, 15 spare flops a shift group | `make repair` |
| Setup at SS with OCV and uncertainty, `func` / `shift` | 8.5 ps / 1018.3 ps | full sign-off |
| Hold at SS and FF, both modes | 4.8 ps (`func`, FF), 4.8 ps (`shift`, FF) | full sign-off |
| Hold at FF with sign-off's FF wires scaled to 80%, at least 0 ps (repaired to at least 0.5 ps) | 4.5 ps (`func`), 4.5 ps (`shift`) | `make min-rc-hold` |
| Static drop at most 3% at 1.25 times the `func` workload's power (2.4% at its own) | VDD 1.64%, VSS 1.60% at 81.39 mW, over the busiest 500 ns of all four contexts emitting | full sign-off |
| Coverage at least 90% of lines and branches | 100% of 1,073 lines and 382 branches, with the listed exclusions | full sign-off |
| Mutants, 26 of 30 and 14 of 20 in control logic | 26 of 30, 20 of 20 | full sign-off |
| Die at most 31,203 um2 (release 1.2's) | 31,203 um2, 208.98 x 149.31 um, with release 1.2's pins, the LEF equal to release 1.2's | full sign-off, `make lef-check` |
| Every macro has a bump of each rail within half the bump pitch | 25.05 um worst (banks), ray state 20.92 um | `make check` |
| Core clock insertion at most 350 ps, skew at most 80 ps | 300.7 ps, skew 26.3 ps (SS) and 25.4 ps (FF) | `make targets` |
| Shift clock skew at most 80 ps | 31.4 ps worst (`clk_shift0` at FF) | `make targets` |
| Static drop of each shift window, at most 3% at 1.25 times its power | 0.823% worst (group 1, VSS) | `make shift-ir` |
| SLVT at most 28% of cells | 11.1% | `make targets` |
| Hold buffers under 8% of cell area | 1.3% | `make targets` |
| Sixteen chains, four per shift clock, within 2% | 702 to 709 flops (1.00%), groups 2,809 to 2,832, spare flops included | `make check` |
| Every chain shifts, entered from capture with clocks low | SCAN PASS, 16 chains, 11,291 flops | `make scan-shift` |
| No unknown control output after reset, four-state | all 17 runs pass (the random-start run is left out) | `make four-state` |
| Sustained rate, at least 950 beats per 1,000 cycles | 1000 | bench `workload`, full sign-off |
| A retire transfers only after each offered entry of its ray | checked against the model in every run, with the directed case `retire_wait` | bench, full sign-off |
| A certain abort is not lost while the retire register is busy | reason and latency checked against the model in every run, with the directed case `abort_wait` | bench, full sign-off |
| Every key a lower bound on the exact entry distance | every key of every run checked with integers only, with the 25 directed range cases | bench, full sign-off |
| No assertion fires from shift entered from functional operation until both resets have acted | 16 random entries into shift and a sweep of 30 directed entries in the `core_reset` run, with the design's assertions on throughout | bench, full sign-off |
| A ray that has finished sorting and waits for its retire takes no hit | the directed case `finished_hits` in both `hits` runs; every run checks `HITS` and `HITS_IGNORED` against the model | bench, full sign-off |
| Beyond-hit candidate leaves no more than 5 cycles after the hit | held by a bench assertion in every run | bench, full sign-off |
| Dispatch arbitration as the interface states it | checked in every run; `arbitration` reaches all 60 pairs of pointer and set of contexts loaded, and 12 of 12 full loads | bench, full sign-off |
| About 50,000 cells | 60,330 cells in the repair release's synthesis (sign-off's count), 70,114 routed without taps or fill, 840 of them spares | full sign-off |

Against the layout of commit 830d194 (the repair release before the hit and assertion mends), `func` setup fell from 20.6 to 8.5 ps, now on the `scan_en` port into a spare flop's scan enable, and the worst FF hold rose from 4.4 to 4.8 ps; hold at FF with wires at 80% rose from 1.5 to 4.5 ps in `shift`, since no end needed padding ([Repair release](runs/eco4.rst)). Every layout is new, so the paths are not the same ones.

### Checks not applicable

The reports give these reasons, at every level unless named:

| Check | Reason in the report |
|---|---|
| `antenna` | the kit has no antenna rules |
| `rebuilt` | no [[rebuilt]] view is listed |
| `levels` | no macro is a hardened block with a gds and no netlist |
| `faults` (`mts_sorter` only) | no [[fault]] is listed for this run |
| `frozen` (`mts_sorter` only) | the configuration freezes nothing; release 1.2 is the start, and the other levels freeze its pins and outline |
| `record` (first `--record` run of a level) | the figures were written to `runs/signoff.csv`, not compared |

## Status

Release 1.4 is the tape-out base: 840 spare cells in 60 clusters, so that a later fix can be made in metal alone, and hold repaired against wires at 80% of sign-off's FF extraction, as a second ECO on release 1.3's routed database with no change of function ([Sorter specification, Tape-out base: spare cells and hold at minimum RC](doc/specification.rst); [Spare cell ECO](runs/eco2.rst)). Its release commit is 28a0fd0. Its release run on a clean checkout rebuilt releases 1.2, 1.3 and 1.4 byte for byte and gave SIGNOFF PASS under the release bars for `mts_sorter` (29 passed) and `mts_sorter_eco2` (30 passed). It also gave SIGNOFF PASS for `mts_sorter_eco1` (30 passed), every own check passed, `make signoff` ended PASS and `make views` wrote every view, so release 1.4 is signed off at every level ([Releases, Release 1.4](runs/release.rst#release-1-4)). The RTL of release 1.2 is frozen at commit bee3921, where it last changed; release 1.3's change stands as patches in `eco/dispatch_stalls`, which releases 1.4 and 1.5 and the repair release keep.

Release 1.5, the abort disable bit (`CONTROL` bit 2) and `ID` 0x4D545303 as a metal-only ECO on release 1.4's spare cells, is built but not yet released ([Sorter specification, Metal-only ECO: abort disable](doc/specification.rst); [Abort disable ECO](runs/eco3.rst)). Its 18 gates sit on spares of release 1.4, with no cell added, removed, moved or resized and M8 and M9 unchanged. Its level `mts_sorter_eco3` gave SIGNOFF PASS, 29 passed, in a full sign-off with `--record` (not the release bars) at commit d601fd1, and the own checks that were run on its layout passed (targets, floorplan and chains, scan shift, shift-window drop, four-state, minimum-RC hold at 4.6 / 4.1 ps, and the views with the LEF equal to release 1.2's). Setup, hold, drop and power are release 1.4's to within 0.2 ps and 0.01 mW ([Abort disable ECO, Margins against release 1.4](runs/eco3.rst#margins-against-release-1-4)). Its release run has not been made.

The repair release mends six faults of release 1.5's logic: a ray's retire waits until every entry of the ray offered on a dispatch port has transferred, a certain abort does not lapse while its context's retire register is busy, every range rule of the entry distance moves its result in its step's rounding direction so that a key stays a lower bound, a ray that has finished sorting and waits for its retire takes no hit (it counts in `HITS_IGNORED`), and the assertions are held off from the first clock edge with `scan_en` high until the domain's reset has acted ([Sorter specification, Repair release: retire, abort, entry distance, hits and assertions](doc/specification.rst); [Repair release](runs/eco4.rst)). The mends stand as patches in `eco/fault_repair`, on top of those of releases 1.3 and 1.5. Each fault has a directed case in the bench that failed on the unmended RTL and passes now, and a deliberate fault in `tests/faults` that sign-off's `faults` check plants. The entry distance mend is too large for the spare cells, so the patched sources are laid out anew in release 1.2's outline with release 1.2's pins (`make repair`), followed by release 1.4's spare cell stages and hold repair at minimum RC. Its level is `mts_sorter_eco4`. Its first full sign-off with `--record`, on a layout whose pins were placed anew, gave 29 passed and failed `frozen` on 852 pins that differ from release 1.2's. The layout of commit 830d194 kept release 1.2's pins and gave SIGNOFF PASS before the hit and assertion mends; `make repair` at that commit rebuilds it. With those mends the patched sources were laid out again by the same scripts, and the layout of commit 0429096 gave SIGNOFF PASS, 30 passed, in a full sign-off with `--record` (not the release bars), with the seven deliberate faults caught, and every own check and `make views` passed on it, with the LEF equal to release 1.2's. No script or patch of the earlier layout fell out of use. Its release run has not been made.

Since commit f0f6a38, `make`, `make signoff` and CI build and check release 1.2 and the repair level only. The stages, gate tables and sign-off configurations of releases 1.3 to 1.5 stay in the tree, and `make` at commit 84bb092 builds releases 1.2 to 1.5 byte for byte.

| Release | Commit | What changed | Verdict | Record |
|---|---|---|---|---|
| 1.0 | 03d3298 | First release: RTL frozen at commit fd99629, layout of commit c2d71d0 | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.0](runs/release.rst#release-1-0) |
| 1.1 | 6e8b7fb | Area recovery in release 1.0's outline (RTL of commit bee3921, 60,290 cells against 76,536), layout of commit ad64c7f | SIGNOFF FAIL on mutants alone (25 of 30 with release 1.0's bench), 28 passed, not signed off | [Releases, Release 1.1](runs/release.rst#release-1-1) |
| 1.1.1 | 4ed87ac | Release 1.1 with a stronger bench: dispatch arbitration checked, `arbitration` run, new rays in `lanes` | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.1.1](runs/release.rst#release-1-1-1) |
| 1.2 | 1c58cac | Outline re-derived from the netlist of RTL commit bee3921 (31,203 um2, 12.2% smaller), macros and bumps placed for the smaller core | SIGNOFF PASS, release bars, 29 passed | [Releases, Release 1.2](runs/release.rst#release-1-2) |
| 1.3 | f03b11c | Dispatch stall counter and new `ID` as a functional ECO on release 1.2's routed database (324 cells added, none moved), layout of commit 1e2f52e | SIGNOFF PASS, release bars, `mts_sorter` 29 passed and `mts_sorter_eco1` 30 passed | [Releases, Release 1.3](runs/release.rst#release-1-3) |
| 1.4 | 28a0fd0 | 840 spare cells and hold repair at minimum RC as a second ECO on release 1.3's routed database (869 cells added, none moved), layout of commit 685d3ed | SIGNOFF PASS, release bars, at all three levels (29, 30 and 30 passed) | [Releases, Release 1.4](runs/release.rst#release-1-4) |
| 1.5 | not released | `CONTROL.abort_disable` and `ID` 0x4D545303 in metal and via layers alone, on 18 of release 1.4's spares, layout of commit d601fd1 | not released; full sign-off of `mts_sorter_eco3` gave SIGNOFF PASS, 29 passed (`--record` run, not the release bars) | [Abort disable ECO](runs/eco3.rst) |
| repair | not released | Retire, abort, entry distance, hit and assertion faults of release 1.5 mended, a new layout of the patched sources in release 1.2's outline and pins with spare cells, layout of commit 0429096 | not released; full sign-off of `mts_sorter_eco4` gave SIGNOFF PASS, 30 passed (`--record` run, not the release bars) | [Repair release](runs/eco4.rst) |

Commits after 28a0fd0 up to 84bb092 add the abort disable ECO of release 1.5 and change documents and records; none changes what builds releases 1.2 to 1.4. Commit 2e04549 corrects ten statements of the interface and the specification (resets, candidate beat, hit counts, ring forwarding and errors, `STATUS`, the dispatch load rule, and the workload behind the throughput and sizing figures).

## Open items and known weaknesses

Each item is given in full in [Releases, Open after release 1.4](runs/release.rst#open-after-release-1-4), [Open after release 1.3](runs/release.rst#open-after-release-1-3), [Open after release 1.2](runs/release.rst#open-after-release-1-2) and [What stays open](runs/release.rst#what-stays-open).

- Neither release 1.5 nor the repair release is released. Their release runs (`make signoff
  SIGNOFF_ARGS=--release` and `make views` on a clean checkout) have not been run, and `make
  signoff` has not been run as one command at commit 0429096; its parts ran one by one
  ([Repair release](runs/eco4.rst)).
- The shift case's random entries stop assertions that are armed before the reset in only about one
  entry in 20 of 2 or 3 rounds and one in 400 of 1 to 60 rounds; its directed sweep stops them at
  21 cycles in each of six seeds tried, with five rays in fixed slots. With random slots the sweep
  missed them in some seeds, which was not traced. The ring client's assertion was never seen to
  fire, in shift or after it, so no test shows that its guard is needed.
- The exact bound check takes the model's key for candidates that the lanes filter against `tmax`,
  since the RTL shows no key for them.
- The directed abort disable cases run inside the `ring` run of `mts_sorter_eco3`, because sign-off
  allows at most 12 bench runs; `tb/run_bench.sh` on the patched copy also runs them as a run of
  their own (`abort_disable`, seed 13).
- How long a ray held by `abort_disable` can still abort after the bit is cleared depends on the
  entries it has left and on bank sharing, so the interface gives the condition, not a window.
- The mutant check passes at its bar, 26 of 30, at both levels. Release 1.2's survivors 3 and 15
  change no output (argument, and a proof for 15), and 25 and 30 change only the work done. The
  repair level's draw leaves survivors 2 (a bit of the dispatch rank), 15 (a sticky bit of lane 1's
  product alignment), 25 (the ray table's enable in shift) and 30 (a settle mask bit), which were
  not traced and have no better test yet.
- The arbitration check sees only the loads, so a context passed over looks like one with nothing to
  offer. The `arbitration` run does not require every set of contexts holding an entry.
- The bench checks reads of `DISPATCH_STALLS` while ports stall against a range, not an exact count.
  A missing reset on `ev_stalls` or `stalls_q` would not be seen; by reasoning it would change no
  output once the core reset lasts two cycles. The directed stall cases run inside the `ring`,
  `core_reset` and `ring_reset` runs, since sign-off allows at most 12 bench runs.
- 60,330 cells in the repair release's synthesis (60,290 in release 1.2's), about 10,000 over the
  planned 50,000 and inside the locked limit of 100,000.
- Hold at FF is timed with the SS RC rules. The minimum-RC figure (4.5 ps in `func`, 4.5 ps in
  `shift`) times sign-off's FF wires scaled to 80%, an assumption, since the kit's extraction rules
  have one corner; sign-off does not check it.
- Setup at `func` SS passes with 8.5 ps, and hold at FF with 4.8 ps in both modes. The views'
  `func` hold at FF without port drivers is 1.7 ps, which was not traced.
- Each spare flop joins the nearest ungated clock leaf of its shift group, 15 a group. Which of them
  hang on the ring clock's tree in the layout of commit 0429096 was not checked, so a later ECO that
  uses a spare flop for a core register must check its clock first.
- The worst drop lies at VDD 1.64% and VSS 1.60% against 2.4%, which leaves the chip about 0.9% of
  the 3% at 1.25 times the power for its own path.
- The logic reaches every 25 um tile of the core, but the outermost 10 um bins of the north-east and
  south-east corners hold 0 to 9% logic, the rest filler.
- All four contexts emit together in only 2.6% of the workload, at most 6 cycles in a row.
- Sign-off's RTL check is not a full proof: 181 of 35,150 compare points of release 1.4's layout rest on
  random cycles.
- DRC checked 63 of the die's 315 windows, and LVS traces metal without extracting devices.
- Sign-off does not verify the divider crossing into `scan_phase`. Gray coding, pulse widths and the
  ring handshake's data are left to the bench.
- The four-state check can miss an unreset register that reaches an output only through `if`.
- Timing on macro paths and the macros' power are estimates (typical-only Liberty views, fixed power).
- The power of the shift windows is estimated by toggle propagation, not from waveforms.
- No ATPG was run and no capture pattern exists, so the scan fault coverage is not known.
- The FF hand-off Liberty views, timed without input drivers, show hold WNS of 5.1 ps (`func`) and
  2.6 ps (`shift`), inside the 8 ps hold uncertainty.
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
| `make scan-shift`, `make shift-ir`, `make four-state`, `make bump-sources` | scan shift simulation of the final netlist (the repair release's), static drop of each shift stagger window of the final layout, four-state simulation of every run of `tb/tests.list` on the patched sources, and a check of the sign-off's power sources against the grid |
| `make views` | hand-off views of the final layout (the repair release's) in `build/views/`: LEF, Liberty per mode and corner, netlist, SPEF, SDC written by the timer and read back with the views alone, GDS, IR maps, chain list and chain description |
| `make ir-pictures` | pictures of the `func` and worst shift-window IR maps in `doc/images/`, from the last full sign-off and `make shift-ir` |
| `make repair` | the sources with every patch in `build/eco4/src`, release 1.2's stages on them in a tree whose build folder is `build/eco4/run` (with release 1.2's pins), the spare cell stages (spares, scan, route), repair rounds on sign-off's extraction and on its FF wires at 80% until sign-off's timing and electrical checks pass and the scaled hold reads at least 0.5 ps, and the final database, netlist, DEF and GDS in `build/eco4/final/`, then `make min-rc-hold` |
| `make correlation`, `make min-rc-hold`, `make lef-check` | the router's slack beside sign-off's on sign-off's worst endpoints of the final layout, hold at FF with sign-off's wires scaled to 80% (an estimate, failing below 0 ps), and the final LEF held equal to release 1.2's |
| `make signoff` | everything above to GDS for release 1.2 and the repair release, a byte-for-byte check of release 1.2, the sign-off command on both levels side by side, every own check on the final layout and the views, passing only on SIGNOFF PASS at both levels (`SIGNOFF_ARGS=--release` adds the release bars) |
| `tb/run_bench.sh`, `make survivors` | every testbench run in Verilator, and each survivor of the mutant draw applied by hand to a copy of the RTL and run through every bench run, with the proof for survivor 15, in `build/survivors/` |

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench,
coverage and mutant checks of release 1.2 and of the repair release (the patched copy), the flow through global placement with its gate, the floorplan and scan
check and equivalence, then detailed placement and the early sign-off, and the early sign-off of the repair level on its synthesized netlist.

To rebuild a release, check out its commit (84bb092 builds releases 1.2 to 1.5 with release 1.5 not released, 28a0fd0 for release 1.4, f03b11c for release 1.3, 1c58cac for release 1.2, 4ed87ac for release 1.1.1, 03d3298 for release 1.0) in a
folder of its own and run `make signoff SIGNOFF_ARGS=--release BUILD_CACHE=<an empty folder>`.
Without `BUILD_CACHE` a fresh checkout links `build/` to `/var/cache/mts/build`, which the current
build uses. No tag names any release.
