Releases
========

Release 1.1.1
-------------

Release 1.1.1 is commit 4ed87ac and is signed off. It holds the RTL of
release 1.1 (frozen at commit bee3921), the layout scripts of commit
ad64c7f and the sign-off record of that layout, all unchanged, with the
bench of commit 98f587f and the documents that state and record it (run
record Mutants).

The release was run on a clean clone of commit 4ed87ac at
``/work/mts_release111``, beside the project's folder, so that the lock
check compared the locked limits, with its build folder linked to an empty
cache folder::

   make signoff SIGNOFF_ARGS=--release BUILD_CACHE=/var/cache/mts/release111/build
   make views BUILD_CACHE=/var/cache/mts/release111/build

``make signoff`` rebuilt every stage from synthesis to the GDS in four
minutes, ran the sign-off command with its release bars (``signoff run
--release -j 8``) for 62 minutes, the first twelve beside a CI run, and
then ran every own check and wrote the views in five. It took 70 minutes
in all, and ``make views`` after it found every view up to date and
exited 0. The lines below are from its log::

   SIGNOFF PASS mts_sorter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 415 s
   PASS  gatesim      24 of 24 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1253 s
           all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  record       24 of 24 items passed, 0 s
   check PASS
   SCAN PASS: 16 chains, 11180 flops
   result pass
   all 11 runs passed in the simulator
   Views: written under build/views
   make signoff: PASS

Every check passed under the release bars, which allow nothing open. The
lock check found the locked limits file unchanged and included, and the
record check found all 24 figures equal to ``runs/signoff.csv``. Coverage
was 100% of 1,029 lines and 360 branches. Every own check passed: clock
targets (core insertion 315.9 ps, skew 35.5 and 32.1 ps, worst shift skew
35.5 ps, SLVT 10.2%, hold buffers 1.3%), bump sources, the floorplan and
chain check (chains 696 to 701 flops), the scan shift simulation, the
shift window drop and the four-state runs.

The synthesized and routed netlists, the DEF and the GDS came out the same
files byte for byte as those of the project's own build of commit ad64c7f,
on which the recorded sign-off ran (MD5 of the DEF ``a8f9c5fe...``, of the
GDS ``7e1be2f5...``), and so as those of release 1.1.

Release 1.1
-----------

Release 1.1 is commit 6e8b7fb. It holds the RTL of the area recovery,
frozen at commit bee3921, the layout scripts of commit ad64c7f and the
sign-off record of that layout. It is not signed off, because the
mutant check misses its bar with the locked bench (run record Mutants).

The release was run on a clean clone of commit 6e8b7fb at
``/work/mts_release11``, beside the project's folder, so that the lock
check compared the locked files, with its build folder linked to an empty
cache folder::

   make signoff SIGNOFF_ARGS=--release BUILD_CACHE=/var/cache/mts/release11/build
   make views BUILD_CACHE=/var/cache/mts/release11/build

``make signoff`` rebuilt every stage from synthesis to the GDS in three
minutes, ran the sign-off command with its release bars (``signoff run
--release -j 8``) for 52 minutes, and then ran every own check and wrote
the views in four. It took 59 minutes in all. The lines below are from its
log::

   SIGNOFF FAIL mts_sorter (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1268 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   check PASS
   SCAN PASS: 16 chains, 11180 flops
   result pass
   all 10 runs passed in the simulator
   Views: written under build/views
   make signoff: FAIL

Under the release bars nothing may stay open, so the mutant check that
``tb/pending`` lists fails the run, and ``make signoff`` reports FAIL. No
other check failed. The lock check compared the project's locked files
(limits, bench, model) with the locked copies and passed, and the record
check found every figure within 2% of ``runs/signoff.csv``. Every own
check passed, and ``make views`` after it found every view up to date and
exited 0.

The synthesized and routed netlists, the DEF and the GDS came out the same
files byte for byte as those of the project's own build of commit ad64c7f,
on which the recorded sign-off ran (MD5 of the DEF ``a8f9c5fe...``, of
the GDS ``7e1be2f5...``).

Release 1.0
-----------

Release 1.0 is commit 03d3298. It holds the RTL frozen at commit fd99629
and the layout that first passed the full sign-off at commit c2d71d0. The
changes since that sign-off touch the floorplan's settings, the testbench,
the power window of the sign-off configuration, the hand-off views and the
documents. None of them moves a cell or a wire.

Run
~~~

The release was run on a clean clone of commit 03d3298 beside the
project's folder, with its build folder linked to an empty cache folder::

   make signoff SIGNOFF_ARGS=--release BUILD_CACHE=/var/cache/mts/release/build
   make views BUILD_CACHE=/var/cache/mts/release/build

``make signoff`` rebuilt every stage from synthesis to the GDS, ran the
sign-off command with its release bars (``signoff run --release -j 8``),
then every own check and the hand-off views. It took 80 minutes: five for
synthesis and layout to the GDS, 65 for the sign-off command and ten for
the own checks and views. The lines below are from its log::

   SIGNOFF PASS mts_sorter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   check PASS
   SCAN PASS: 16 chains, 12799 flops
   result pass
   all 10 runs passed in the simulator
   Chains: 16 chains and 12799 flops traced, written to build/views/scan
   func  SDC: 3 clocks, 0 generated, case analysis on test_mode, 1081 clocked ports
   shift SDC: 7 clocks, 4 generated, case analysis on scan_en and test_mode, 1080 clocked ports
   Views: written under build/views
   make signoff: PASS

The lock check compared the project's limits with the locked copy and
passed. ``make views`` after it found every view up to date and exited 0.
``make ir-pictures`` in the same clone then drew the pictures of the
integration notes from the release run's maps.

The synthesized and routed netlists, the DEF and the GDS came out the same
files byte for byte as those of the project's own build, which were made by
the flow of commit c2d71d0 and the GDS merge of commit bd43535 (MD5 of the
DEF ``c9ace122...``, of the GDS ``8799bd10...``).

A first attempt passed ``--release --record`` to the sign-off command,
which refused it at once: a release compares its figures with
``runs/signoff.csv`` and may not write them. The figures that the changes
moved were therefore recorded first, in a run of their own on the main
build (``signoff run --only lock,design,bench,power,ir --record``, commit
03d3298). It wrote the bench's new figures and the power of the new window.
The release run then compared every figure with that record.

Changes since the sign-off of commit c2d71d0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The floorplan takes the frozen die as fixed figures, and the floorplan
  check fails on any other die. The floorplan's database was the same file
  before and after the change.
- The interface now states when a hit must retire its ray early, and the
  bench checks the reason and the latency. Mutant 105 is caught.
- The bench switches on the context's assertions once it has applied the
  core reset, and one run starts from random initial values.
- The workload run reports how often all four contexts emit, and the
  ``func`` power window moved to the busiest 500 ns of it (run record
  Power window and static drop).
- The hand-off SDCs are written by the timer with every reference
  resolved, and ``make views`` traces the chain description in the routed
  database.

Before and after
~~~~~~~~~~~~~~~~

=============================  ================================================  ========================================
Figure                         Sign-off of c2d71d0                               Release run
=============================  ================================================  ========================================
Verdict                        SIGNOFF PASS, 28 passed                           SIGNOFF PASS, release bars, 29 passed
Not applicable                 frozen, antenna, rebuilt, levels, faults, record  frozen, antenna, rebuilt, levels, faults
Setup WNS, func SS / shift SS  19.4 / 946.7 ps                                   19.4 / 946.7 ps
Hold WNS, FF                   2.5 ps                                            2.5 ps
func power window              2,700 to 13,700 ns                                5,280 to 5,779 ns
func power                     85.47 mW                                          85.57 mW
Drop VDD / VSS                 1.2531% / 2.1906%                                 1.2541% / 2.1933%
Bench runs                     10                                                11 (one from random initial values)
Mutants caught, all / control  26 of 30 / 19 of 20                               26 of 30 / 20 of 20
gatesim runs                   20                                                22
Coverage, lines / branches     100% / 100%                                       100% / 100%
die_area_um2 goal              not a goal                                        35,527 (at most 35,528)
Record                         written                                           24 of 24 within 2%
Own checks                     all pass                                          all pass, same figures
=============================  ================================================  ========================================

The other figures (cells, areas, wire length, timed endpoints, exceptions)
are the same in both runs, because the layout is the same.

What was not run or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The release bars sampled DRC in 74 of 368 windows, as the ordinary run
  does, and LVS traced metal only, because ASAP7 has no LVS deck.
- Mutants 4, 17, 24 and 30 survive (runs/mutants.rst).
- The four-state simulation leaves out the random-start bench run, because
  it starts from unknown values anyway.
- Nothing in the release bars or in the project's checks runs ATPG or a
  capture pattern.
