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

The picture shows the routed design of release 1.1, the layout of commit
ad64c7f. The ray table sits in the north-west corner, queue banks 0 to 3 in
a row along the north edge east of it, and banks 4 to 7 in a row along the
south edge. The ray state is the small macro on the south edge west of
bank 4. The logic fills the band between the two rows of banks: gather, the
slope stage and the lanes in its western half, the queue crossbar and ray
control in the middle, and the four contexts and dispatch toward the east
edge.

## Status

**Release 1.1.1 is commit 4ed87ac and is signed off.** Its release run,
`make signoff SIGNOFF_ARGS=--release` and `make views` on a clean checkout
of that commit with an empty build folder, gave **SIGNOFF PASS** with 29
checks passed under the release bars, the lock compared and all 24
recorded figures equal to `runs/signoff.csv`. Every own check passed, every
view was written, and the netlists, DEF and GDS came out byte for byte
those of release 1.1 (runs/release.rst).

Release 1.1.1 is the design of release 1.1 with a stronger testbench. Its
RTL (frozen at commit bee3921), constraints, flow and layout (that of
commit ad64c7f) are release 1.1's, unchanged. The bench answers that
release's mutant miss: an arbitration check in every run and a twelfth
run, `arbitration`, for the dispatch rule that the interface now states,
and rays far from their subtriangle origins and exact products below a
step in `lanes`. It catches 26 of 30 mutants and 20 of 20 in control logic
against bars of 26 and 14 (runs/mutants.rst). Each survivor was also
applied by hand (`make survivors`): survivor 19 fails `lanes`, survivors 3
and 15 change no output (argument and proof), and 25 and 30 change only
the work done. No recorded figure moved, since `workload` draws the same
stimulus, so the record of release 1.1 stands. CI (`.ci/run` on a clean
clone, empty home folder) passed at commit 4ed87ac in 711 s, beside the
release run. The commits after 4ed87ac change only documents and records.

Release 1.1 (commit 6e8b7fb) is not signed off. It recovered area inside
the outline of release 1.0 with the same behaviour at every port in every
cycle: 60,290 cells at synthesis against 76,536, and 11,182 flip-flops
against 12,801 (runs/area_recovery.rst). Its full sign-off, `make signoff
SIGNOFF_ARGS=--record` at commit ad64c7f, ended in SIGNOFF OPEN with 27
checks passed, and its release run on a clean checkout gave SIGNOFF FAIL
with 28 checks passed and the mutant check failed, 25 of 30 with the bench
of release 1.0 (runs/signoff.rst, runs/release.rst). Every own check passed
and `make views` wrote every view. CI (`.ci/run` on a clean clone, empty
home folder) passed at commit ad64c7f in 690 s and at commit c0e585e in
640 s.

**Release 1.0 is commit 03d3298** and is signed off: its release run gave
SIGNOFF PASS under the release bars (runs/release.rst). To rebuild it,
check out that commit in a folder of its own and run `make signoff
SIGNOFF_ARGS=--release BUILD_CACHE=<an empty folder>`. Without
`BUILD_CACHE` a fresh checkout links `build/` to `/var/cache/mts/build`,
which the current build uses. Release 1.1.1 rebuilds the same way from
commit 4ed87ac. No tag names any release.

The RTL is frozen again at commit bee3921, where it last changed. The
outline of release 1.0 is kept: the die of 223.02 um by 159.30 um
(35,527 um2, the locked goal `die_area_um2` at most 35,528) around a core
of 216.97 um by 154.98 um, with the same macro placement, pin edges, bump
array and grid. `make check` reports the utilization against that core,
47.24% for release 1.1.

| Figure | Release 1.0 | Releases 1.1 and 1.1.1 |
|---|---|---|
| Cells at synthesis (sign-off's count) | 76,536 | 60,290 |
| Flip-flops | 12,801 | 11,182 |
| Cell area, routed | 12,934 um2 | 10,186 um2 |
| Utilization, `make check` / sign-off routed | 54.18% / 60.8% | 47.24% / 52.6% |
| Power, `func` window | 85.57 mW | 81.06 mW |
| Static drop VDD / VSS, `func` | 1.25% / 2.19% | 1.25% / 1.99% |
| Setup WNS, SS, `func` / `shift` | 19.4 / 946.7 ps | 10.7 / 968.0 ps |
| Hold WNS, FF, `func` / `shift` | 2.5 / 2.5 ps | 3.9 / 3.9 ps |
| Hold WNS, SS, `func` / `shift` | 20.2 / 17.7 ps | 11.9 / 11.9 ps |
| Core clock insertion, skew SS / FF | 316.9 ps, 34.3 / 30.4 ps | 315.9 ps, 35.5 / 32.1 ps |
| Worst shift clock skew | 37.9 ps | 35.5 ps |
| Chain lengths | 798 to 801 flops | 696 to 701 flops |
| SLVT share, hold buffers | 11.4%, 1.4% of cell area | 10.2%, 1.3% of cell area |
| Mutants, all / control logic | 26 of 30 / 20 of 20 | 1.1: 25 of 30 / 20 of 20; 1.1.1: 26 of 30 / 20 of 20 |
| CI (`.ci/run`, clean clone) | 938 s | 640 s (1.1, idle machine); 711 s (1.1.1, beside the release run) |

Release 1.0's figures come from its release run and `make targets` on its
layout, release 1.1's from the recorded sign-off of commit ad64c7f and the
make targets on that layout. Release 1.1.1 has the same layout, and its
mutant figure comes from the function checks on its bench
(runs/mutants.rst). The CI time of release 1.1 was measured at
commit c0e585e on an otherwise idle machine (690 s at commit ad64c7f beside
a running sign-off).

The sign-off report gives five checks as not applicable, for these reasons
(a recorded run gives `record` as not applicable too, since it writes the
record instead of comparing with it).

| Check | Reason given by the report |
|---|---|
| frozen | the configuration freezes nothing, since no ECO has been asked for |
| antenna | the kit has no antenna rules |
| rebuilt | no `[[rebuilt]]` view is listed, because no view is committed and `make views` builds them all |
| levels | no macro is a hardened block with a GDS and no netlist, since the block is flat and its macros are SRAMs |
| faults | no `[[fault]]` is listed for this run |

Every figure below comes from the recorded sign-off of commit ad64c7f or
the named make target on its layout. The run records are in `runs/`.

| Target (specification) | Measured | Run |
|---|---|---|
| Full sign-off, both modes, every group | SIGNOFF PASS under the release bars, 29 passed (release 1.1.1); the recorded run of the layout gave SIGNOFF OPEN on mutants with release 1.0's bench | runs/release.rst, runs/signoff.rst |
| Setup at SS with OCV and uncertainty, `func` / `shift` | 10.7 ps / 968.0 ps | runs/signoff.rst |
| Hold at SS and FF, both modes | 3.9 ps worst (FF, both modes) | runs/signoff.rst |
| Static drop at most 3% at 1.25 times the `func` workload's power (2.4% at its own) | VDD 1.25%, VSS 1.99% at 81.06 mW, over the busiest 500 ns of all four contexts emitting | runs/signoff.rst, runs/power_window.rst |
| Coverage at least 90% of lines and branches | 100% of 1,029 lines and 360 branches, with the listed exclusions | runs/signoff.rst |
| Mutants, 26 of 30 and 14 of 20 in control logic | 26 of 30, 20 of 20, with the bench of release 1.1.1 (25 of 30 with release 1.0's bench) | runs/mutants.rst |
| Outline frozen with the RTL (goal) | 35,527 um2, 223.02 x 159.30 um | runs/signoff.rst, `make check` |
| Setup and hold, router's extraction | `func` SS setup 4.6 ps, FF hold 4.7 ps; `shift` SS setup 964.1 ps, FF hold 4.3 ps | `make timing` |
| Core clock insertion at most 350 ps, skew at most 80 ps | 315.9 ps, skew 35.5 ps (SS) and 32.1 ps (FF) | `make targets` |
| Shift clock skew at most 80 ps | 35.5 ps worst (`clk_shift1` at SS) | `make targets` |
| Static drop of each shift window, at most 3% at 1.25 times its power | 0.72% worst (group 1, VSS) | `make shift-ir` |
| SLVT at most 28% of cells | 10.2% | `make targets` |
| Hold buffers under 8% of cell area | 1.3% (1,654 cells) | `make targets` |
| Sixteen chains, four per shift clock, within 2% | 696 to 701 flops (0.72%), groups 2,785 to 2,804 | `make check` |
| Every chain shifts, entered from capture with clocks low | SCAN PASS, 16 chains, 11,180 flops, 11,196 links traced against the chain list, eco netlist | `make scan-shift` |
| Chain and stagger description for the test team | 16 chains traced in the routed database, same as the chain list | `make views`, doc/test.rst |
| No unknown control output after reset, four-state | all 11 runs pass (the random-start run is left out) | `make four-state` |
| Sustained rate, at least 950 beats per 1,000 cycles | 1000 | bench `workload` |
| Beyond-hit candidate leaves no more than 5 cycles after the hit | held by a bench assertion in every run | bench |
| Early retire after a hit below an offered entry | reason and latency checked against the model in every run (at most 4 cycles plus 2 per retire between) | bench |
| Dispatch arbitration as the interface states it | checked in every run; `arbitration` reaches all 60 pairs of pointer and set of contexts loaded, and 12 of 12 full loads | bench |
| About 50,000 cells | 60,290 cells at synthesis (sign-off's count), 68,756 routed without taps or fill | runs/area_recovery.rst, runs/signoff.rst |

## Open items and known weaknesses

- The mutant check passes at its bar, 26 of 30, with four survivors that
  no bench run can catch. Survivor 3 (a dispatch rank compare) and
  survivor 15 (a lane's sticky bit at shifts of 17 or more) change no
  output under any input: the first by a four-case argument, the second by
  an argument and a SAT proof of the lane's rounded slab entries. Survivors
  25 (the ray table read in every cycle) and 30 (entries removed by a hit
  read again in a later pass) change only the work done, which no port
  shows (runs/mutants.rst).
- The arbitration check sees only the loads. Which contexts held an entry
  is not visible at the ports, so a context passed over cannot be told
  from one that had nothing to offer. The `arbitration` run requires every
  pointer and set of contexts loaded; that it also reaches every pointer
  and set of contexts holding an entry (cycles with a free port left empty
  or all four loaded) was measured once in a scratch copy and is not
  required by the run.
- The block has 60,290 cells at synthesis, still about 10,000 over the
  planned 50,000. Gather's stage B, the one-hot bank numbers of the queue's
  read tracking, and an inverter behind most flip-flops (the kit's scan flop
  has only an inverted output) are left (runs/area_recovery.rst). The
  locked limit of 100,000 cells holds.
- Sign-off times hold at FF with the same RC rules as at SS, since one set
  serves both corners, so hold at FF is not timed with minimum-RC wires.
  The FF hold WNS is 3.9 ps in both modes on top of the specification's 8
  ps hold uncertainty. A scratch estimate with every resistance and
  capacitance of the router's extraction scaled to 80% moved the FF hold
  WNS from 4.7 to 4.0 ps in `func` and from 4.3 to 1.0 ps in `shift`, so
  the uncertainty is still untouched there (runs/signoff.rst).
- Setup at `func` SS passes with 10.7 ps, less than release 1.0's 19.4 ps.
  The worst path runs from gather into the slope stage's alignment of
  `s - o`, which now feeds both lanes.
- The VSS drop, 1.99% against 2.4%, keeps the smaller margin. Its cause is
  the bump pattern, not the grid. The ray state memory draws the most
  current 11 um from a VDD bump and 44 um from the nearest VSS bump
  (runs/power_window.rst). At 1.25 times the power this leaves 0.52% of
  the 3% for the chip's own VSS path (doc/integration.rst).
- All four contexts emit together in only 2.6% of the workload's window,
  and never for more than 6 cycles in a row. The `func` power window is
  the busiest 500 ns of it.
- Sign-off's RTL check is not a full proof. 181 of 34,973 compare points
  rested on 20,000 random cycles.
- Sign-off's DRC ran the deck on 74 of the die's 368 windows, so part of
  the die was never checked. Its LVS traces metal to the cells' pins
  without extracting devices, since ASAP7 has no LVS deck
  (runs/signoff.rst).
- The crossing of the test clock divider into `scan_phase` is listed as
  static with a reason and is not verified by sign-off. Gray coding,
  pulse widths and the stability of the ring handshake's data are left to
  the bench (`ring`, `core_reset`, `ring_reset`).
- The four-state check of control outputs can miss an unreset register
  that reaches an output only through `if` conditions, which the
  simulator takes as false when unknown (runs/own_checks.rst).
- The macros' Liberty views are typical only, so every timing figure on a
  path to or from a macro is an estimate, derated by 10%. The macros'
  power in the workload is the specification's fixed figure per macro.
- The power of the shift windows is estimated by the timer's toggle
  propagation from the flops' simulated toggle rates, not from waveforms.
- No ATPG was run and no capture pattern exists, so the fault coverage of
  the scan chains is not known. No simulation leaves shift or captures
  (doc/test.rst).
- The hand-off Liberty views at FF are written from timing without the
  ports' driving cells, which shows a hold WNS of -0.9 ps in `func`
  (`setup_data[158]` into the setup skid buffer, against `clk_core`) and
  -1.1 ps in `shift` (`setup_data[150]`, against `clk_shift3`), with no
  minimum input delay and an ideal input edge. Sign-off, with the
  specification's `BUFx4` driver on every input, passes hold at 3.9 ps. A
  chip must give the functional inputs at least that driver's delay.
- The synthesis log warns 21 times that a change of `test_mode` reaches a
  clock pin by two opposing paths. The clocking rule of the specification
  makes them safe, since `test_mode` changes only with every clock stopped
  low (tools/synth_log.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the three SRAM macros |
| `model/` | reference model used by the testbench's scoreboard |
| `tb/` | self-checking testbench and its run list |
| `tests/scan/` | scan shift simulation of a stitched netlist |
| `tests/survivors/` | survivors of the mutant draw applied by hand, and the proof for survivor 15 |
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
| `make breakdown` | cells and area by unit from a synthesis with the units kept apart, and flip-flops by register group |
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
| `make survivors` | each survivor of the mutant draw applied by hand to a copy of the RTL and run through every bench run, and the proof for survivor 15, in `build/survivors/` |

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
lock, design, bench, coverage and mutant checks, the flow through global
placement with its gate, the floorplan and scan check and equivalence,
then detailed placement and the early sign-off.
