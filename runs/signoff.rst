Sign-off
========

The latest recorded sign-off is ``make signoff SIGNOFF_ARGS=--record`` on
the main build with the layout scripts of commit add0409, the outline and
floorplan of release 1.2 (run record Outline and floorplan of release 1.2).
The sign-off command (``signoff run --record -j 8``) gave SIGNOFF PASS in
3,108 s, with 28 checks passed and frozen, antenna, rebuilt, levels, faults
and record not applicable. It wrote its 22 figures to ``runs/signoff.csv``.
Every own check of ``make signoff`` passed, ``make views`` wrote every view,
and ``make signoff`` reported PASS after 54 minutes. The latest full
sign-off is the release run of release 1.2 (commit 1c58cac), which rebuilt
the same layout byte for byte and passed with every figure equal to this
record (run record Releases). The sections after this one keep the
sign-offs of releases 1.1 and 1.0.

Release 1.2 layout
------------------

::

   SIGNOFF PASS mts_sorter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=60290 die_area_um2=31203 core_area_um2=29423 cell_area_um2=10211
   wire_length_um=5.768e+05 power_mw=80.912 period_ns=1.111 setup_slack_ns=0.021368
   hold_slack_ns=0.002702 timed_endpoints=58362 exceptions=11 excepted_endpoints=388

=====  ======  ==========  =========  ====================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst setup path
=====  ======  ==========  =========  ====================================================
func   SS      21.4        19.8       ``u_lane1.sum_magnitude_q[25]`` to ``u_lane1.distance_q[4]``
func   TT      156.6       11.6       ``isect3_ready`` to ``u_dispatch.pointer[1]``
func   FF      227.4       4.7        ``isect3_ready`` to ``u_dispatch.pointer[1]``
shift  SS      966.8       19.8       ``rst_core_n`` to the core reset synchronizer
shift  TT      1,019.1     11.6
shift  FF      1,047.0     2.7
=====  ======  ==========  =========  ====================================================

The worst hold at FF in ``func`` is the skid buffer of gather
(``head_data[183]`` into the scan input of ``tail_data[183]``). The worst in
``shift`` is the scan link from the ring reset synchronizer's second stage
into the scan input of ``u_slope.g_axis[2].inverse1_q[14]``. The launch
takes the ring client's shift leg, nine delay buffers after the group 0
shift clock gate, and the capture takes group 0's trunk. Sign-off's
extraction gives the trunk's second stage 39.7 ps at FF where the router's
gives 10.6 ps, so the capture edge comes 54 ps after the launch edge in
sign-off and 7 ps before it in the router's timing, which read the link at
49.9 ps. A timing ECO with a hold margin of 5 ps instead of 3 ps left the
link at 2.71 ps, since the router does not see it short, and was not kept.

==================================  ==============================================================  ============
Item                                Report line                                                     Release 1.1
==================================  ==============================================================  ============
ir, drop/VDD                        1.63 % (at most 2.4), 11.4 mV at u_ray.u_ray_state.u_macro      1.2496 %
ir, drop/VSS                        1.6061 % (at most 2.4), 11.2 mV at u_ray.u_ray_state.u_macro    1.9869 %
power, total                        80.91 mW on the run test=workload,seed=1, mode func, corner TT  81.06 mW
size, cells                         59850 cells (at most 1.5e+05), buffers and ties aside           59,850
clocks, port_skew/func/SS/clk_core  0.015753 ns (at most 0.05555), 0 of 11070 port registers over   0.02098 ns
placement, taps                     12.42 um (at most 30), 0 cells are too far
drc, deck                           ran 258 rules on 63 of the die's 315 windows                    74 of 368
coverage, lines and branches        100 % of 1029 lines and of 360 branches                         same
mutants, all                        86.667 % (at least 85), 26 of 30 caught                         25 of 30
mutants, control                    20 of 20                                                        20 of 20
==================================  ==============================================================  ============

The mutant figures of release 1.1 are those of release 1.0's bench; the
bench of release 1.1.1 gave 26 of 30 on release 1.1's layout too.

Release 1.1 layout
------------------

::

   SIGNOFF OPEN mts_sorter (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1340 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   figures: synth_cells=60290 die_area_um2=35527 core_area_um2=33626 cell_area_um2=10186
   wire_length_um=5.8271e+05 power_mw=81.056 period_ns=1.111 setup_slack_ns=0.010744
   hold_slack_ns=0.00385 timed_endpoints=58362 exceptions=11 excepted_endpoints=376

=====  ======  ==========  =========  ====================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst setup path
=====  ======  ==========  =========  ====================================================
func   SS      10.7        11.9       ``u_gather.lane_s[63]`` to ``u_slope`` stage 1
func   TT      149.3       9.0        ``isect3_ready`` to ``u_dispatch.pointer[1]``
func   FF      222.6       3.9        ``isect3_ready`` to ``u_dispatch.pointer[1]``
shift  SS      968.0       11.9       ``rst_core_n`` to the core reset synchronizer
shift  TT      1,018.8     9.0
shift  FF      1,043.4     3.9
=====  ======  ==========  =========  ====================================================

The worst hold at FF, in both modes, is the scan path from
``g_context[3].u_context.emit_same`` into the scan input of an emit buffer
entry of the same context.

==================================  ==============================================================  ============
Item                                Report line                                                     Release 1.0
==================================  ==============================================================  ============
ir, drop/VDD                        1.2496 % (at most 2.4), 8.75 mV at u_queue.u_bank5.u_macro      1.2541 %
ir, drop/VSS                        1.9869 % (at most 2.4), 13.9 mV at u_ray.u_ray_state.u_macro    2.1933 %
power, total                        81.06 mW on the run test=workload,seed=1, mode func, corner TT  85.57 mW
size, cells                         59850 cells (at most 1.5e+05), buffers and ties aside           75,890
clocks, port_skew/func/SS/clk_core  0.02098 ns (at most 0.05555), 0 of 11070 port registers over    0.016746 ns
coverage, lines and branches        100 % of 1029 lines and of 360 branches                         996 and 355
mutants, all                        83.333 % (at least 85), 25 of 30 caught                         26 of 30
mutants, control                    20 of 20                                                        20 of 20
rtl, random points                  181 of 34973 compare points rest on 20000 random cycles         658 of 39830
drc, deck                           74 of the die's 368 windows, 0 violations                       74 of 368
==================================  ==============================================================  ============

Sign-off notes that one set of RC rules serves the slow and the fast
corner, so hold at FF is timed with the same wires as at SS. To see how
much minimum-RC wires could take, the router's extraction of this layout
(``make timing``) was copied with every resistance and capacitance scaled
to 80%, and hold was timed at FF with that copy in a scratch session of the
timer (the eco database, the mode's constraints, the FF libraries). The
worst FF hold moved from 4.7 to 4.0 ps in ``func`` and from 4.3 to 1.0 ps
in ``shift``, so the 8 ps hold uncertainty of the constraints was not
touched. The script was not kept in the project, and the scale of 80% is
an assumption, not a corner of the kit, which has none.

The power window is the same as in release 1.0 (5,280 to 5,779 ns of the
``workload`` run, seed 1), since the bench gave the same figures cycle for
cycle. The VSS drop fell from 2.19% to 1.99% with the power, and the
worst point is still beside the ray state memory.

Release 1.0
-----------

The latest full sign-off is the release run of release 1.0: ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of commit 03d3298, with an
empty build folder (run record Release 1.0). The sign-off command ran with
its release bars (``signoff run --release -j 8``) on the layout that the
rebuild gave, which is the layout of commit c2d71d0 byte for byte. It ended
in SIGNOFF PASS after 3,909 s and compared every figure with
``runs/signoff.csv``, within 2%. The timing audits of ``func`` and
``shift`` at SS took most of that time. The lines below are taken from its
report. The sign-off of commit c2d71d0, with the bench of commit 6538f29,
gave the same slack, and its other figures are in the last column of the
table of figures.

Verdict
-------

::

   SIGNOFF PASS mts_sorter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_beats_per_kcycle=1000 bench_all_four_emit_permille=26
   bench_all_four_busiest_start_ns=5280 bench_all_four_busiest_end_ns=5778
   bench_all_four_busiest_permille=57 bench_all_four_longest_cycles=6
   bench_all_four_longest_start_ns=8109 bench_all_four_longest_end_ns=8115 bench_cycles=12463
   synth_cells=76536 die_area_um2=35527 core_area_um2=33626 cell_area_um2=12934
   wire_length_um=7.5684e+05 power_mw=85.575 period_ns=1.111 setup_slack_ns=0.01937
   hold_slack_ns=0.002525 timed_endpoints=66640 exceptions=11 excepted_endpoints=436
   max_delays_ns=1.111

Slack
-----

=====  ======  ==========  =========  ====================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst setup path
=====  ======  ==========  =========  ====================================================
func   SS      19.4        20.2       ``isect2_ready`` to ``u_dispatch.pointer[1]``
func   TT      159.7       11.8
func   FF      231.8       2.5
shift  SS      946.7       17.7       ``rst_ring_n`` to the ring reset synchronizer
shift  TT      1,002.1     12.0
shift  FF      1,033.6     2.5
=====  ======  ==========  =========  ====================================================

The worst hold at FF, in both modes, is the scan path from
``u_ray.u_setup_skid.tail_data[55]`` to ``u_gather.lane_o[66]``.

Other figures
-------------

==================================  =======================================================================  ==================
Item                                Release run, report line                                                 Commit c2d71d0
==================================  =======================================================================  ==================
ir, drop/VDD                        1.2541 % (at most 2.4), 8.78 mV at u_queue.u_bank5.u_macro               1.2531 %
ir, drop/VSS                        2.1933 % (at most 2.4), 15.4 mV at u_ray.u_ray_state.u_macro             2.1906 %
power, total                        85.57 mW on the run test=workload,seed=1, mode func, corner TT           85.47 mW
power, window                       5,280 to 5,779 ns (busiest 500 ns of all four contexts emitting)         2,700 to 13,700 ns
clocks, port_skew/func/SS/clk_core  0.016746 ns (at most 0.05555), 0 of 12689 port registers over            same
coverage, lines                     100 % (at least 90), 996 of 996 covered                                  same
coverage, branches                  100 % (at least 90), 355 of 355 covered                                  same
mutants, all                        86.667 % (at least 85), 26 of 30 caught, 2 set aside                     same
mutants, control                    100 % (at least 70), 20 of 20 caught                                     95 %, 19 of 20
gatesim                             22 runs, 11 on each netlist, each from three random starts and all ones  20 runs
routing, opens                      0 of 91513 signal nets open                                              same
size, cells                         75890 cells (at most 1.5e+05), buffers and ties aside                    same
goals, bench_beats_per_kcycle       1000 (at least 950)                                                      same
goals, die_area_um2                 35527 (at most 35528)                                                    not a goal then
record                              24 of 24 items passed, every figure within 2% of the record              not compared
==================================  =======================================================================  ==================

What the checks left out
------------------------

The report's notes say what each check did not cover. The ones that bear
on the result are these.

- drc ran the deck on 74 of the die's 368 windows, drawn at random, and
  did not judge 103,777 markers in 13 rules that stock blocks break too.
  Two further draws (``--only drc --seed 2`` and ``--seed 3``, on the GDS
  of commit bd43535) passed as well. How far the three draws overlap was
  not determined.
- lvs traced the GDS's metal and vias to the cells' pins, because ASAP7
  has no LVS deck, and no device was extracted. The macros are black
  boxes taken as their LEF pins, in lvs and in drc.
- rtl is not a full proof: 658 of 39,830 compare points rest on 20,000
  random cycles. equiv and rtl compare only with ``scan_en`` and
  ``test_mode`` at 0, and leave the scan outputs out.
- slack, power and ir rest on the macros' typical-only views and on the
  specification's fixed macro power, so the figures on paths through the
  macros, the power and the drop are estimates.
- crossings did not search ``shift``, and took the divider crossing into
  ``scan_phase`` as listed without verifying it.
- mutants 4, 17, 24 and 30 survive. They are analysed in runs/mutants.rst,
  with the tests that were tried on 24 and 30.
- the release run drew its DRC windows with the default seed, on the same
  GDS as the runs of commit bd43535. Whether it drew the same windows as
  the earlier default draw was not checked.

No check failed, so ``signoff/pending`` and ``tb/pending`` hold no rows.

GDS without time stamps
-----------------------

A rebuild of commit e769304 from a clean checkout gave the same netlist
and DEF files byte for byte, but a GDS that differed in 3,906 bytes, the
time stamps of its cells. The GDS merge now writes no time stamps, and two
merges give the same file. ``signoff run --only drc,lvs`` on that GDS
passed (drc 3 of 3 in 1,093 s, lvs 7 of 7 in 224 s). The other checks do
not read the GDS and were not run again.

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a clean checkout of commit e769304, with its build
folder in an empty cache, rebuilt the design from synthesis to GDS and ran
every check in 99 minutes. It ended in ``make signoff: PASS``, with
SIGNOFF PASS (28 passed, lock not applicable outside the project's
folder), and with the record check's figures within 2% of
``runs/signoff.csv``. The netlist and DEF were the same files byte for
byte as those of the run above, and every own check gave the same figures.
