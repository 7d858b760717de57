Releases
========

Release 1.4
-----------

Release 1.4 is commit 28a0fd0. It is the tape-out base: 840 spare cells in
60 clusters and hold repaired against wires at 80% of sign-off's FF
extraction, as a second ECO on release 1.3's routed database with no change
of function (specification, section Tape-out base: spare cells and hold at
minimum RC; run record Spare cell ECO). The sources, the bench and the
synthesis are release 1.3's. The layout is that of commit 685d3ed, and the
commits after it up to 28a0fd0 change documents, records and ``make
signoff``, which gained release 1.4's checksums
(``eco/spare_cells/release.sha256``) and runs its levels two at a time.

First release run
~~~~~~~~~~~~~~~~~

The first release run was made on a clean clone of commit b9c4e4e at
``../mts_release14``, with its build folder linked to an empty cache
folder beside it (``BUILD_CACHE=../mts_release14.build``), using the
commands below. It rebuilt releases 1.2 and 1.3 byte for byte and release
1.4 with the same netlist, DEF and GDS as the project's build. Under the
release bars ``mts_sorter`` gave SIGNOFF PASS (29 passed) and
``mts_sorter_eco2`` SIGNOFF PASS (30 passed, the frozen check allowing the
60 spare flops' clock joins and the goals met), each with every recorded
figure equal to the record. ``make signoff`` ran the three levels side by
side then, and the kernel stopped the ``mts_sorter_eco1`` run for lack of
memory after its frozen check (python at 8.5 GB on 47 GB), so ``make
signoff`` ended FAIL. Every own check passed on release 1.4's layout, and
``make views`` exited 0 with the LEF equal to release 1.2's. The figures of
the README's targets table come from this run. The ``mts_sorter_eco1``
level was then started alone with the same command in the same clone, but
the machine was replaced before it ended, and its result is lost.

Commit 28a0fd0 changed ``make signoff`` to run the levels two at a time
and added release 1.4's checksums, so it is the release commit.

Release run
~~~~~~~~~~~

The release run was made on a clean clone of commit 28a0fd0 at
``../mts_release14``, a sibling folder of the project, with its build folder
linked to an empty cache folder beside it::

   git clone . ../mts_release14
   cd ../mts_release14
   git checkout --detach 28a0fd0
   make signoff SIGNOFF_ARGS=--release BUILD_CACHE=../mts_release14.build
   make views BUILD_CACHE=../mts_release14.build

``make signoff`` rebuilt release 1.2 from synthesis to GDS, release 1.3's
ECO and release 1.4's ECO (one repair round, as recorded), and checked the
three releases' files byte for byte::

   Release 1.2 rebuilt byte for byte
   build/synth/mts_sorter.v: OK
   build/eco/mts_sorter.def: OK
   build/eco/mts_sorter.gds: OK
   Release 1.3 rebuilt byte for byte
   build/eco1/synth/mts_sorter.v: OK
   build/eco1/final/mts_sorter.v: OK
   build/eco1/final/mts_sorter.def: OK
   build/eco1/final/mts_sorter.gds: OK
   Release 1.4 rebuilt byte for byte
   build/eco2/final/mts_sorter.v: OK
   build/eco2/final/mts_sorter.def: OK
   build/eco2/final/mts_sorter.gds: OK

Under the release bars, the levels gave::

   SIGNOFF PASS mts_sorter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_sorter_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` 24 of 24 at ``mts_sorter_eco2`` (setup 13.529 ps, hold
4.68 ps, power 81.03 mW, as recorded). The third level, run after ``mts_sorter``, then gave::

   SIGNOFF PASS mts_sorter_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` 24 of 24. Every own check of ``make signoff`` passed on
release 1.4's layout: minimum-RC hold 4.7 / 4.1 ps, targets (core insertion
297.6 ps, skew 33.3 / 33.7 ps, shift skew at most 29.2 ps, SLVT 9.1%, hold
buffers 1.4%), bump sources, floorplan and scan check (chains 703 to 709,
groups 2,815 to 2,833), SCAN PASS on 16 chains of 11,280 flops, the shift
window drop, the eleven four-state runs and the views, whose LEF equals
release 1.2's. It ended ``make signoff: PASS``, and ``make views`` then
exited 0 (FF hold without port drivers 5.1 ps in ``func`` and 2.6 ps in
``shift``). ``make signoff`` took about 5 hours 50 minutes on 15 cores,
because the abort disable ECO's runs shared the machine; the timing audits
of each level took most of it. Release 1.4 is signed off at every level
under the release bars.

Open after release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The items of release 1.3 below stand, with these changes.

- Hold at FF with sign-off's wires scaled to 80% reads 4.7 ps (``func``)
  and 4.1 ps (``shift``), where release 1.3 read 0.4 and -1.9 ps. The
  scale is an assumption, since the kit's extraction rules have one
  corner, and sign-off does not check it.
- Setup at ``func`` SS passes with 13.5 ps at the stall counter's top bit,
  after the new cut of the chains lengthened its start flop's scan link
  (run record Spare cell ECO, Margins against release 1.3). The router's
  own extraction reads that bit at -7.1 ps.
- Hold at FF passes with 4.7 ps in both modes, on scan links from spare
  flops, at the repair's 4 ps margin.
- ``spare_6_flop0`` is clocked from a leaf of the ring clock's tree, the
  other 59 spare flops from core clock leaves. A later ECO that needs a
  core register must take another spare flop, as release 1.5 does.

Release 1.3
-----------

Release 1.3 is commit f03b11c and is signed off at both levels. It adds the
``DISPATCH_STALLS`` counter (register 0x1E) and the ``ID`` value 0x4D545302
as a functional ECO on release 1.2's routed database (specification,
section Functional ECO: dispatch stall counter; run record Dispatch stall
ECO). ``rtl/``, ``tb/``, ``model/`` and ``models/`` are those of commit
bc4f0d7, with the locked ``tb/pending``, and the change stands as patches
in ``eco/dispatch_stalls``. The layout is that of commit 1e2f52e; the
commits after it up to f03b11c change only documents and the sign-off
record.

Release run
~~~~~~~~~~~

The release was run on a clean clone of commit f03b11c at
``../mts_release13``, a sibling folder of the project, so that the lock check
compared the locked files, with its build folder linked to an empty cache
folder::

   git clone . ../mts_release13
   cd ../mts_release13
   git checkout --detach f03b11c
   make signoff SIGNOFF_ARGS=--release BUILD_CACHE=../mts_release13.build
   make views BUILD_CACHE=../mts_release13.build

``make signoff`` rebuilt release 1.2 from synthesis to GDS, checked it
against ``eco/dispatch_stalls/start.sha256``, ran the ECO's stages (one
repair round, as recorded) and then the sign-off command on both levels
side by side, under the release bars::

   Release 1.2 rebuilt byte for byte
   build/synth/mts_sorter.v: OK
   build/eco/mts_sorter.def: OK
   build/eco/mts_sorter.gds: OK
   ...
   PASS  lock         3 of 3 items passed, 0 s
           lock files 0 of 38 locked files are missing or changed
   PASS  goals        2 of 2 items passed, 0 s
           goals die_area_um2 31203 (at most 31203)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mts_sorter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  lock         2 of 2 items passed, 0 s
           lock files 0 of 38 locked files are missing or changed
   PASS  frozen       7 of 7 items passed, 170 s
   PASS  goals        5 of 5 items passed, 0 s
           goals cells_added 324 (at most 642)
           goals cells_moved 0 (at most 0)
           goals cells_removed 0 (at most 0)
           note: nets_rerouted = 513, with no bound
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mts_sorter_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ...
   Views: the ECO's LEF equals release 1.2's
   make signoff: PASS

(The item lines under ``lock`` and ``goals`` are taken from each run's
``report.json``; the rest are the logs' own lines.) Every check passed at
both levels under the release bars, which allow nothing open. Each level's
24 recorded figures equalled the record exactly (``runs/signoff.csv``): for
the ECO, setup 17.205 ps, hold 3.268 ps, 324 cells added, cell area
10,252 um2, wire length 580,927 um, power 80.935 mW. Every own check of
``make signoff`` passed on the ECO's layout: targets (core insertion
296.4 ps, skew 32.3 / 32.6 ps, shift skew at most 28.7 ps, SLVT 9.2%, hold
buffers 1.3%), bump sources, floorplan and scan check (chains 700 to 705,
groups 2,800 to 2,818), SCAN PASS on 16 chains of 11,220 flops, shift
window drop 0.764% at worst (group 1, VSS), the eleven four-state runs,
and the views, whose LEF equals release 1.2's. ``make views`` then exited
0. ``make signoff`` took 81 minutes on 15 cores, of which the two
sign-off runs, side by side, took 56.

Release 1.2's netlist, DEF and GDS came out the same byte for byte as its
release (SHA-256 ``23b8b8b2...``, ``da4c94b7...`` and ``099f29d1...``). The
ECO's files of this run have these SHA-256 sums, the first record of them:

====================================  ====================
File                                  SHA-256 (first 16)
====================================  ====================
``build/eco1/synth/mts_sorter.v``     ``0b33d2d55920e56e``
``build/eco1/final/mts_sorter.v``     ``59da741e1db64707``
``build/eco1/final/mts_sorter.def``   ``9bb4c669366f56bb``
``build/eco1/final/mts_sorter.gds``   ``1ca6eaa84b168d25``
====================================  ====================

A second build of the ECO from an empty build folder on the same machine
(``make eco1`` in the project's folder at commit a87fdbe, whose changes
after f03b11c leave the stages' inputs as they were) gave the same four
files byte for byte. Their sums are now
``eco/dispatch_stalls/release.sha256``, and ``make signoff`` checks them
after release 1.2's (a copy with one altered sum failed
``sha256sum -c``, as it should).

In that second build, a ``make -n signoff`` meant to print the recipe ran
the two sign-off runs, since make runs a recipe line that calls ``$(MAKE)``
even with ``-n``; the own checks, which the recipe runs through sub-makes,
were only printed. ``mts_sorter_eco1`` gave SIGNOFF PASS, 30 passed (not
under the release bars). ``mts_sorter`` gave ERROR on ``drc`` and ``lvs``
(``files.gds: there is no file build/eco/mts_sorter.gds``), since ``make
eco1`` does not build release 1.2's GDS and ``-n`` built nothing; its other
27 checks passed. This run is not a sign-off of either level.

``make signoff`` (without the release bars) was then run in full in the
same build at commit f217abb. Both checksum files matched (release 1.2's
three files and release 1.3's four), ``mts_sorter`` and
``mts_sorter_eco1`` gave SIGNOFF PASS (29 and 30 passed, every recorded
figure equal to the record), every own check passed, the views were
written with the ECO's LEF equal to release 1.2's, and it ended ``make
signoff: PASS`` after 75 minutes.

CI (``.ci/run`` on a clean clone with an empty home folder) passed at
commit 1e2f52e in 1,749 s, and after the release run at commit 7c3843b in
757 s. It was not run at f03b11c itself, whose changes after 1e2f52e are
documents and the record.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2's figures are those of its release section below. Release
1.3's come from this release run (sign-off of ``mts_sorter_eco1`` and the
own checks of ``make signoff``).

=============================================  ====================  ====================
Figure                                         Release 1.2           Release 1.3
=============================================  ====================  ====================
Die                                            31,203 um2            31,203 um2
Setup, ``func`` SS, sign-off                   21.4 ps               17.2 ps
Setup, ``shift`` SS, sign-off                  966.8 ps              966.7 ps
Hold, worst at FF, sign-off                    4.7 ps ``func``,      4.7 ps ``func``,
                                               2.7 ps ``shift``      3.3 ps ``shift``
Static drop, ``func``, VDD / VSS               1.63% / 1.61%         1.63% / 1.61%
Power, ``func`` workload window                80.91 mW              80.94 mW
Core clock insertion, SS                       295.6 ps              296.4 ps
Core clock skew, SS / FF                       31.6 / 32.6 ps        32.3 / 32.6 ps
Shift clock skew, worst                        28.4 ps               28.7 ps
Shift window drop, worst at 1.25 times         0.77% (group 1, VSS)  0.764% (group 1, VSS)
SLVT share                                     9.2%                  9.2%
Hold buffers, share of cell area               1.4% (1,744 cells)    1.3%
Chains                                         696 to 701 (0.72%)    700 to 705 (0.71%)
Scan flops                                     11,180                11,220
Cells, synthesis (sign-off's count)            60,290                59,278
Cells, routed, without taps and fill           68,703                69,027
Cell area, routed                              10,211 um2            10,252 um2
Wire length                                    576,795 um            580,927 um
Coverage, lines and branches                   100% of 1,029         100% of 1,041
                                               and 360               and 367
Mutants, all / control                         26 of 30, 20 of 20    26 of 30, 20 of 20
Hand-off views, FF hold without port drivers   5.1 / 0.8 ps          5.1 / 1.4 ps
(``func`` / ``shift``)
Sustained rate                                 1000                  1000
=============================================  ====================  ====================

These fell:

- Setup in ``func``, 21.4 to 17.2 ps. The worst path is still in lane 1's
  distance stage, which the ECO did not touch. It was traced later, during
  release 1.4: the counter's clock gate was tapped from the leaf that also
  clocks lane 1's clock gate, and the launch clock arrives 4.2 ps later
  (run record Dispatch stall ECO, Before and after). The counter's most
  significant bit reads 19.1 ps in sign-off, second worst.
- Setup in ``shift`` (966.8 to 966.7 ps), core clock insertion and skew
  at SS (295.6 to 296.4 ps, 31.6 to 32.3 ps) and shift clock skew (28.4 to
  28.7 ps), each by under 1 ps. The new flops and the counter's gate hang
  on existing leaves and a group net; these changes were not traced
  further.

``shift`` hold at FF rose from 2.7 to 3.3 ps, since the ECO's repair round
worked on sign-off's own parasitics.

Open after release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The items of release 1.2 below stand, with these changes and additions.

- Hold at FF with sign-off's wires scaled to 80% reads 0.4 ps (``func``)
  and -1.9 ps (``shift``) on the ECO's layout, an estimate that sign-off
  does not check (run record Dispatch stall ECO, section Hold with wires
  at 80%).
- The router's own extraction reads the counter's most significant bit at
  -2.6 ps in ``func`` at SS (in ``make views``), where sign-off reads
  19.1 ps. In the router's timer with sign-off's SS parasitics the same
  path reads 20.9 ps; with its own extraction each of the path's 35
  stages (the counter's carry and the select) comes out 0.3 to 3.9 ps
  slower. The router's figure is not used.
- The bench checks reads of ``DISPATCH_STALLS`` while ports stall against
  a range, not an exact count. A missing reset on ``ev_stalls`` or
  ``stalls_q`` would not be seen; by reasoning, it would also change no
  output once the core reset lasts two cycles, since both take their next
  state from reset registers.
- The directed stall cases run inside the ``ring``, ``core_reset`` and
  ``ring_reset`` runs, since sign-off allows at most 12 bench runs.
- Sign-off's RTL check rests 181 of 35,093 compare points on random
  cycles for the ECO's design.

Release 1.2
-----------

Release 1.2 is commit 1c58cac and is signed off. It lays out release 1.1.1's design in an outline re-derived from
the netlist of RTL commit bee3921 (run record Outline and floorplan of
release 1.2). ``rtl/``, ``tb/``, ``model/`` and ``models/`` are those of
commit bc4f0d7, with the locked ``tb/pending``. Synthesis gives release
1.1's netlist byte for byte (SHA-256 ``23b8b8b2...``). The die is 208.98 um
by 149.31 um (31,203 um2), 12.2% under release 1.1's 35,527 um2, and the
specification's Floorplan section gives the derivation. The banks stand in
back-to-back pairs between the bump columns, so every macro has a bump of
each rail within 25.05 um of its supply pins, and the floorplan was reviewed
before the layout that was signed off (Design review, Review of the release
1.2 floorplan).

The scan shift simulation now runs in the named simulator and the proof of
survivor 15 in the named equivalence checker (``tools/README.rst``). The
two-state bench stays in Verilator, where sign-off runs it.

Release run
~~~~~~~~~~~

The release was run on a clean clone of commit 1c58cac at
``../mts_release12``, a sibling folder of the project, so that the lock check
compared the locked files, with its build folder linked to an empty cache
folder::

   git clone . ../mts_release12
   cd ../mts_release12
   git checkout --detach 1c58cac
   make signoff SIGNOFF_ARGS=--release BUILD_CACHE=../mts_release12.build
   make views BUILD_CACHE=../mts_release12.build

::

   PASS  lock         3 of 3 items passed, 0 s
           lock files 0 of 38 locked files are missing or changed
   PASS  goals        2 of 2 items passed, 0 s
           goals die_area_um2 31203 (at most 35528)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mts_sorter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: PASS

Every check passed under the release bars, which allow nothing open, and
every own check of ``make signoff`` passed (targets, bump sources,
floorplan and scan check, scan shift simulation from both starts, shift
window drop, four-state runs, views). ``make views`` then exited 0. The
run took 57 minutes. The synthesized netlist, the DEF and the GDS came out
the same byte for byte as those of the recorded sign-off (SHA-256
``23b8b8b2...``, ``da4c94b7...`` and ``099f29d1...``), and every figure
equalled the record. CI (``.ci/run`` on a clean clone with an empty home
folder) passed at commit 1c58cac in 718 s.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1.1's figures are those of its README, from the recorded sign-off
of commit ad64c7f and the own checks on that layout. Release 1.2's come
from the recorded sign-off of the layout of commit add0409 and ``make
signoff`` on it (run record Sign-off).

=============================================  ====================  ====================
Figure                                         Release 1.1.1         Release 1.2
=============================================  ====================  ====================
Die                                            35,527 um2            31,203 um2
Utilization at synthesis (floorplan check)     47.24%                53.99%
Setup, ``func`` SS, sign-off                   10.7 ps               21.4 ps
Setup, ``shift`` SS, sign-off                  968.0 ps              966.8 ps
Hold, worst at FF, sign-off                    3.9 ps (both modes)   4.7 ps ``func``, 2.7 ps ``shift``
Static drop, ``func``, VDD / VSS               1.25% / 1.99%         1.63% / 1.61%
Power, ``func`` workload window                81.06 mW              80.91 mW
Core clock insertion, SS                       315.9 ps              295.6 ps
Core clock skew, SS / FF                       35.5 / 32.1 ps        31.6 / 32.6 ps
Shift clock skew, worst                        35.5 ps               28.4 ps
Shift window drop, worst at 1.25 times         0.72%                 0.77% (group 1, VSS)
SLVT share                                     10.2%                 9.2%
Hold buffers, share of cell area               1.3% (1,654 cells)    1.4% (1,744 cells)
Chains                                         696 to 701 (0.72%)    696 to 701 (0.72%)
Cell area, routed                              10,186 um2            10,211 um2
Wire length                                    582,713 um            576,795 um
Setup / hold, router's extraction, ``func``    4.6 / 4.7 ps          13.9 / 5.1 ps
Hand-off views, FF hold without port drivers   -0.9 / -1.1 ps        5.1 / 0.8 ps
(``func`` / ``shift``)
Coverage, mutants, gate-level runs             100%, 26 of 30        same
                                               and 20 of 20, 24/24
Sustained rate                                 1000                  1000
=============================================  ====================  ====================

These fell:

- Hold at FF in ``shift``, 3.9 to 2.7 ps. The worst link runs from the ring
  client's shift leg into a group 0 register, and sign-off's extraction reads
  the group trunk 29 ps slower than the router's, which the ECO times with.
  The router reads the link at 49.9 ps, so a larger ECO margin does not
  reach it (run record Sign-off). ``func`` rose to 4.7 ps.
- VDD drop, 1.25% to 1.63%. Both worst points now lie at the ray state,
  whose VDD bump was 3 um away and its VSS bump 39 um. Centred between two
  columns it has one of each at 21 um, so the rails share the drop, and the
  worse rail fell from 1.99% to 1.63%.
- Core clock skew at FF, 32.1 to 32.6 ps, and shift setup, 968.0 to
  966.8 ps, both within the spread of a re-placed layout.
- Shift window drop, 0.72% to 0.77%. Group 1's window draws 10.44 mW
  against 10.06 mW, with toggle rates now drawn by the simulator's random
  start (0.548 for group 1), and its worst point lies in the lanes, 41 um
  from the nearest VSS bump, in a die with 12% less area for the same power.
- Hold buffers, 1.3% to 1.4% of the cell area (90 more cells).

Open after release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The items of release 1.1.1 below (What stays open) stand, with these
changes.

- The hand-off views' FF hold without port drivers is now 5.1 ps in
  ``func`` and 0.8 ps in ``shift``, no longer negative.
- The worst ``func`` drop lies at the ray state on both rails, 1.63% VDD and
  1.61% VSS. At 1.25 times the power the block takes 2.04% of the 3%, so
  about 0.96% is left for the chip's own path, against 0.52% before.
- ``shift`` hold at FF passes with 2.7 ps on one scan link, which the
  router's extraction reads at 49.9 ps (run record Sign-off).
- The wire scaling that estimated FF hold with minimum RC was run on release
  1.1's layout only.
- Sign-off's RTL check rests 184 of 34,973 compare points on random cycles,
  and its DRC ran on 63 of the die's 315 windows.
- The logic reaches every 25 um tile of the core, but the outermost 10 um
  bins at the north-east and south-east corners hold 0 to 9% logic and the
  rest filler. A placement density of 0.50 filled them but missed ``shift``
  hold by 22.9 ps (run D).

Release 1.1.1
-------------

Release 1.1.1 is commit 4ed87ac and is signed off. It holds the RTL of
release 1.1 (frozen at commit bee3921), its constraints, the layout
scripts of commit ad64c7f and the sign-off record of that layout, all
unchanged, with the bench of commit 98f587f and the documents that state
and record it (run record Mutants).

The bench answers the mutant miss of release 1.1. Every run checks the
dispatch arbitration against the rule that the interface now states, a
twelfth run (``arbitration``) exercises that rule, and ``lanes`` adds rays
far from their subtriangle origins and exact products below a step. The
bench catches 26 of 30 mutants, and 20 of 20 in control logic, against
bars of 26 and 14. Each survivor was also applied by hand (``make
survivors``). Survivor 19 fails ``lanes``, survivors 3 and 15 change no
output (an argument for each, and a proof for 15), and survivors 25 and 30
change only the work done.

No recorded figure moved, since ``workload`` draws the same stimulus, so
the record of release 1.1 stands. CI (``.ci/run`` on a clean clone with an
empty home folder) passed at commit 4ed87ac in 711 s, beside the release
run. The commits after 4ed87ac, up to commit 16cf3f7, change only
documents and records.

The release was run on a clean clone of commit 4ed87ac at
``../mts_release111``, a sibling folder of the project, so that the lock
check compared the locked limits, with its build folder linked to an empty
cache folder::

   git clone . ../mts_release111
   cd ../mts_release111
   git checkout --detach 4ed87ac
   make signoff SIGNOFF_ARGS=--release BUILD_CACHE=../mts_release111.build
   make views BUILD_CACHE=../mts_release111.build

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

What stays open
~~~~~~~~~~~~~~~

The release passes every check at its bar. These items stay open or rest
on an estimate.

- The mutant check passes at its bar, 26 of 30, with four survivors that
  no bench run can catch. Survivor 3 (a dispatch rank compare) and
  survivor 15 (a lane's sticky bit at shifts of 17 or more) change no
  output under any input, the first by a four-case argument, the second by
  an argument and a SAT proof of the lane's rounded slab entries.
  Survivors 25 (the ray table read in every cycle) and 30 (entries removed
  by a hit read again in a later pass) change only the work done, which no
  port shows (run record Mutants).
- The arbitration check sees only the loads. Which contexts held an entry
  is not visible at the ports, so a context passed over cannot be told
  from one that had nothing to offer. The ``arbitration`` run requires
  every pointer and set of contexts loaded. That it also reaches every
  pointer and set of contexts holding an entry (cycles with a free port
  left empty or all four loaded) was measured once in a scratch copy and
  is not required by the run.
- The block has 60,290 cells at synthesis, still about 10,000 over the
  planned 50,000. Gather's stage B, the one-hot bank numbers of the
  queue's read tracking, and an inverter behind most flip-flops (the kit's
  scan flop has only an inverted output) are left (run record Area
  recovery). The locked limit of 100,000 cells holds.
- Sign-off times hold at FF with the same RC rules as at SS, since one set
  serves both corners, so hold at FF is not timed with minimum-RC wires.
  The FF hold WNS is 3.9 ps in both modes on top of the specification's
  8 ps hold uncertainty. A scratch estimate with every resistance and
  capacitance of the router's extraction scaled to 80% moved the FF hold
  WNS from 4.7 to 4.0 ps in ``func`` and from 4.3 to 1.0 ps in ``shift``,
  so the uncertainty is still untouched there (run record Sign-off).
- Setup at ``func`` SS passes with 10.7 ps, less than release 1.0's
  19.4 ps. The worst path runs from gather into the slope stage's
  alignment of ``s - o``, which now feeds both lanes.
- The VSS drop, 1.99% against 2.4%, keeps the smaller margin. Its cause is
  the bump pattern, not the grid. The ray state memory draws the most
  current 11 um from a VDD bump and 44 um from the nearest VSS bump (run
  record Power window and static drop). At 1.25 times the power this
  leaves 0.52% of the 3% for the chip's own VSS path (Integration notes,
  IR budget).
- All four contexts emit together in only 2.6% of the workload's window,
  and never for more than 6 cycles in a row. The ``func`` power window is
  the busiest 500 ns of it.
- Sign-off's RTL check is not a full proof. 181 of 34,973 compare points
  rested on 20,000 random cycles.
- Sign-off's DRC ran the deck on 74 of the die's 368 windows, so part of
  the die was never checked. Its LVS traces metal to the cells' pins
  without extracting devices, since ASAP7 has no LVS deck (run record
  Sign-off).
- The crossing of the test clock divider into ``scan_phase`` is listed as
  static with a reason and is not verified by sign-off. Gray coding, pulse
  widths and the stability of the ring handshake's data are left to the
  bench (``ring``, ``core_reset``, ``ring_reset``).
- The four-state check of control outputs can miss an unreset register
  that reaches an output only through ``if`` conditions, which the
  simulator takes as false when unknown (run record Own checks on bad
  inputs).
- The macros' Liberty views are typical only, so every timing figure on a
  path to or from a macro is an estimate, derated by 10%. The macros'
  power in the workload is the specification's fixed figure per macro.
- The power of the shift windows is estimated by the timer's toggle
  propagation from the flops' simulated toggle rates, not from waveforms.
- No ATPG was run and no capture pattern exists, so the fault coverage of
  the scan chains is not known. No simulation leaves shift or captures
  (Scan test guide, Verification).
- The hand-off Liberty views at FF are written from timing without the
  ports' driving cells, which shows a hold WNS of -0.9 ps in ``func``
  (``setup_data[158]`` into the setup skid buffer, against ``clk_core``)
  and -1.1 ps in ``shift`` (``setup_data[150]``, against ``clk_shift3``),
  with no minimum input delay and an ideal input edge. Sign-off, with the
  specification's ``BUFx4`` driver on every input, passes hold at 3.9 ps.
  A chip must give the functional inputs at least that driver's delay.
- The synthesis log warns 21 times that a change of ``test_mode`` reaches
  a clock pin by two opposing paths. The clocking rule of the
  specification makes them safe, since ``test_mode`` changes only with
  every clock stopped low (Synthesis log excerpts).

Release 1.1
-----------

Release 1.1 is commit 6e8b7fb. It holds the RTL of the area recovery,
frozen at commit bee3921, the layout scripts of commit ad64c7f and the
sign-off record of that layout. It is not signed off, because the
mutant check misses its bar with the locked bench (run record Mutants).

Release 1.1 recovered area inside the outline of release 1.0 with the
same behaviour at every port in every cycle. Synthesis gives 60,290 cells
against 76,536, and 11,182 flip-flops against 12,801 (run record Area
recovery). The RTL was frozen again at commit bee3921, where it last
changed. The outline of release 1.0 is kept, a die of 223.02 um by
159.30 um (35,527 um2, the locked goal ``die_area_um2`` at most 35,528)
around a core of 216.97 um by 154.98 um, with the same macro placement,
pin edges, bump array and grid. ``make check`` reports the utilization
against that core, 47.24% for release 1.1.

The layout of commit ad64c7f (``doc/images/layout.png``) places the ray
table in the north-west corner, queue banks 0 to 3 in a row along the
north edge east of it, and banks 4 to 7 in a row along the south edge.
The ray state is the small macro on the south edge west of bank 4. The
logic fills the band between the two rows of banks. Gather, the slope
stage and the lanes sit in its western half, the queue crossbar and ray
control in the middle, and the four contexts and dispatch toward the east
edge.

The full sign-off of that layout, ``make signoff SIGNOFF_ARGS=--record``
at commit ad64c7f, ended in SIGNOFF OPEN with 27 checks passed (run record
Sign-off). CI (``.ci/run`` on a clean clone with an empty home folder)
passed at commit ad64c7f in 690 s and at commit c0e585e in 640 s.

The release was run on a clean clone of commit 6e8b7fb at
``../mts_release11``, a sibling folder of the project, so that the lock
check compared the locked files, with its build folder linked to an empty
cache folder::

   git clone . ../mts_release11
   cd ../mts_release11
   git checkout --detach 6e8b7fb
   make signoff SIGNOFF_ARGS=--release BUILD_CACHE=../mts_release11.build
   make views BUILD_CACHE=../mts_release11.build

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

The release was run on a clean clone of commit 03d3298 in a sibling
folder of the project, with its build folder linked to an empty cache folder::

   git clone . ../mts_release10
   cd ../mts_release10
   git checkout --detach 03d3298
   make signoff SIGNOFF_ARGS=--release BUILD_CACHE=../mts_release10.build
   make views BUILD_CACHE=../mts_release10.build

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

Figures by release
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Releases 1.1 and 1.1.1
   * - Cells at synthesis (sign-off's count)
     - 76,536
     - 60,290
   * - Flip-flops
     - 12,801
     - 11,182
   * - Cell area, routed
     - 12,934 um2
     - 10,186 um2
   * - Utilization, ``make check`` / sign-off routed
     - 54.18% / 60.8%
     - 47.24% / 52.6%
   * - Power, ``func`` window
     - 85.57 mW
     - 81.06 mW
   * - Static drop VDD / VSS, ``func``
     - 1.25% / 2.19%
     - 1.25% / 1.99%
   * - Setup WNS, SS, ``func`` / ``shift``
     - 19.4 / 946.7 ps
     - 10.7 / 968.0 ps
   * - Hold WNS, FF, ``func`` / ``shift``
     - 2.5 / 2.5 ps
     - 3.9 / 3.9 ps
   * - Hold WNS, SS, ``func`` / ``shift``
     - 20.2 / 17.7 ps
     - 11.9 / 11.9 ps
   * - Core clock insertion, skew SS / FF
     - 316.9 ps, 34.3 / 30.4 ps
     - 315.9 ps, 35.5 / 32.1 ps
   * - Worst shift clock skew
     - 37.9 ps
     - 35.5 ps
   * - Chain lengths
     - 798 to 801 flops
     - 696 to 701 flops
   * - SLVT share, hold buffers
     - 11.4%, 1.4% of cell area
     - 10.2%, 1.3% of cell area
   * - Mutants, all / control logic
     - 26 of 30 / 20 of 20
     - 1.1: 25 of 30 / 20 of 20; 1.1.1: 26 of 30 / 20 of 20
   * - CI (``.ci/run``, clean clone)
     - 938 s
     - 640 s (1.1, idle machine); 711 s (1.1.1, beside the release run)

Release 1.0's figures come from its release run and ``make targets`` on
its layout, release 1.1's from the recorded sign-off of commit ad64c7f and
the make targets on that layout. Release 1.1.1 has the same layout, and
its mutant figure comes from the function checks on its bench (run record
Mutants). The CI time of release 1.1 was measured at commit c0e585e on an
otherwise idle machine (690 s at commit ad64c7f beside a running
sign-off).

Checks not applicable
---------------------

The sign-off report gives five checks as not applicable in every release
run, for the reasons below. A recorded run gives ``record`` as not
applicable too, since it writes the record instead of comparing with it.

=======  ================================================================
Check    Reason given by the report
=======  ================================================================
frozen   the configuration freezes nothing, since no ECO has been asked
         for
antenna  the kit has no antenna rules
rebuilt  no ``[[rebuilt]]`` view is listed, because no view is committed
         and ``make views`` builds them all
levels   no macro is a hardened block with a GDS and no netlist, since the
         block is flat and its macros are SRAMs
faults   no ``[[fault]]`` is listed for this run
=======  ================================================================
