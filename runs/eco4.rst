Repair release
==============

The repair release mends six faults of release 1.5's logic, as the
specification's section Repair release: retire, abort, entry distance, hits
and assertions describes, and lays the patched sources out anew. The first
four were mended in one change and laid out; the last two (hits for rays
that have finished sorting, and assertions armed before the reset on the
return from shift) were mended in a second change and laid out again. This record
gives the faults with the tests that show them, the bench runs, the layout
runs of ``make repair`` and the full sign-off of the level
``mts_sorter_eco4``.

Faults and tests
----------------

Each mend was written on its own copy of release 1.5's patched sources,
with its own directed case in the bench patch. Each case was run once with
the bench patch alone on the unmended RTL, where it failed, and once with
every patch, where it passed. The ``[[fault]]`` entries of
``signoff/mts_sorter_eco4.toml`` repeat that check inside sign-off: each
takes one mend out of the RTL patch again, and the bench must fail. Seven
entries stand now, one for each mend and two for the hit match (window and
emit part).

- Retire while an entry of the ray waits on a port. The retire pick in
  ``mts_ray_ctrl`` now passes over a context whose ray still has an entry
  on a port register. Case ``retire_wait``, in both ``hits`` runs. On the
  unmended RTL: ``slot 5 epoch 0 retired at 983 while port 0 still offered
  its index 4``, and the old entry then left with the new ray's pair.
- A certain abort lapses while the retire register is busy. The ray now
  moves to the emit part, which writes the aborted retire once the register
  is free (``mts_context``). Case ``abort_wait``, in both ``hits`` runs. On
  the unmended RTL all 8 expected aborts retired exhausted, such as ``slot
  40 retired with reason 0 after a hit below an offered entry``.
- Keys above the exact entry distance at the ends of the range. Tiny
  results now go to 0 or 2^-126 in the rounding direction, ``B`` has no
  range limit, a negative tiny ``A`` is kept, and an axis whose ``d`` passes
  ``MAX`` away from zero drops out. Case ``ranges`` in the ``lanes`` run,
  and the exact bound on every key of every run. On the unmended RTL: ``key
  32800000 above the exact entry distance, whose key is at most
  32000000``, and the ``lanes`` run stopped at 20 errors.
- The context assertions fire in shift. Every assertion was held off
  while ``scan_en`` is high. Case ``shift_entry``, in the ``core_reset``
  run. On the unmended RTL: ``mts_context.sv:499: Assertion failed in
  g_context[1]`` at entry 4 of 16.
- The assertions fire on the return from shift, before the core reset has
  acted. The core reset acts through a two-flop synchronizer, which shift
  leaves released, so the contexts ran on what shift left with their
  assertions armed again as soon as ``scan_en`` fell. A flag in each
  context and in the ring client is now set at each clock edge with
  ``scan_en`` high and cleared by the domain's reset, and holds the
  assertions off while it is set. The ``shift_entry`` case no longer turns
  the assertions off, and starts the clocks with both resets applied at the
  same moment or 1 to 40 core cycles later. With the assertions armed
  when ``scan_en`` falls, 900 random entries of 1 to 60 rounds stopped
  twice, and 140 entries of 2 or 3 rounds eight times, so the case adds a
  sweep: five rays of four entries in slots 0 to 4 with every port ready,
  stopped 10 to 39 cycles after they are sent and shifted two rounds.
- A ray that has finished sorting still takes hits, which count in
  ``HITS``. The emit part matched hits while it held a ray at all, and the
  window while it read or was done, so a ray whose last entry had left and
  whose retire waited for the retire register still matched. The emit part
  now matches only while its buffer holds entries, and the window only while
  it reads, holds entries or has evicted an entry in the pass. The model
  counts a hit that comes after every entry of its ray has transferred as
  ignored. Case ``finished_hits``, in both ``hits`` runs: five rays of one
  entry with the retire port held, a hit for each ray whose entry has left,
  then a hit that drops the entry of the ray still held and a second hit for
  it. On the unmended RTL: ``4 hits for rays that have finished sorting:
  HITS +1, HITS_IGNORED +3`` (a ray in the emit part) and ``a hit that drops
  ray 3's held entry and a second one: HITS +2, HITS_IGNORED +0`` (a ray in
  the window).

The bound on the keys is exact: each slab distance is held as a signed
integer count of 2^-283 in 640 bits, and the check runs on every key that
the model computes and on every key that leaves a dispatch port, in every
run. On the unmended RTL the first case of the report gave 0x32800000
against a bound of 0x32000000 and now gives 0. A separate harness, not kept
in the project, drove 5 million random corner values through the slope and
lane RTL. The mended RTL equalled the model with no key above the bound,
and the unmended RTL exceeded it for 15,924 of 1 million.

The two later cases were also run with the window depth set to 6 in a copy
of the sources: ``finished_hits``, ``hits`` seed 6, ``shift_entry`` seed 14
and ``core_reset`` seed 8 failed on the unmended RTL and passed on the
mended RTL, as at depth 8.

The shift case stops the clocks low after 60 to 600 cycles of random
traffic, enters shift as the Scan test guide says, runs 2 or 3 rounds, or
1 to 60, of ``clk_test`` with random ``scan_in``, leaves shift, applies both
resets and checks 30 rays against the model at the end. It repeats this 16
times and then runs the sweep of 30 entries.

Five rounds of the abort disable case checked the ray that held all
four stalled ports. That ray can no longer retire while the ports stall, so
those rounds now check the next stalled ray with nothing on a port. The
checks themselves are unchanged.

Layout runs
-----------

Each layout below is a run of ``make repair`` from an empty ``build/eco4``
folder or from the stage that changed. Release 1.2's own stages, which
``make repair`` needs for the pins, were rebuilt byte for byte after the
floorplan script changed (``sha256sum -c eco/dispatch_stalls/start.sha256``).

Synthesis of the patched sources of commit 830d194 gave 59,944 cells and
11,233 registers, against 59,069 and 11,223 for release 1.5's sources with
the same script. With the hit and assertion mends it gives 60,340 cells (the
synthesis script's count) and the same 11,233 registers, so the flags that
hold the assertions off are not in the netlist.
The flow of release 1.2 took about six minutes from synthesis to the GDS of
its ``eco`` stage, and each extraction by the sign-off command eight to ten
minutes.

==========================  =====================================================================
Layout                      Result
==========================  =====================================================================
first, pins placed anew     sign-off's timing and electrical checks passed after one repair
                            round, and the FF hold at 80% read 4.4 ps in both modes. The scan
                            shift simulation failed: ``chain 10 inverts 726 times from scan_in to
                            scan_out, but the bench expects the parity of its 705 flops``. The
                            route stage's repair had put one inverter (``rebuffer8907``) between
                            the chain's last flop and its output buffer, which equivalence does not
                            see, because it compares with ``scan_en`` low and without the scan
                            outputs.
second, scan stage mended   the scan stage takes out a lone inverter of a link whose output feeds
                            that link alone (``rebuffer8907``), and the timing closed as before.
                            The full sign-off started on it failed ``frozen``: 852 pins and the
                            order of 569 differed from release 1.2's, because the pin placer
                            placed them anew for the new netlist.
third, release 1.2's pins   the scan stage took out ``rebuffer3630`` on chain 15. Hold repair in
                            ``shift`` found no room for the ends ``ring_in_data[4]`` and ``[1]``
                            into the ring client's exclusive region (16.2 and 10.7 ps short) and
                            the link from ``spare_6_flop0`` beside its cluster (29.2 ps short at
                            FF). Two rounds made no progress, also with start cells free to be
                            sized down, and the run was stopped.
fourth, ends padded         each end that hold repair leaves short gets a buffer beside its
                            driver, one a pass. The first round padded 12 ends in ``shift`` with
                            14 buffers and reached sign-off's timing and electrical checks, with
                            the FF hold at 80% at 4.7 ps (``func``) and 1.5 ps (``shift``). This
                            was the layout of commit 830d194.
fifth, hits and assertions  the sources with the hit and assertion mends of commit 0429096, laid
                            out from synthesis by the same scripts. The first extraction missed
                            the slew limit on three pins (``output8181/A`` 0.396 ns against
                            0.32) and FF hold on three spare-flop links (``spare_39_flop0`` to
                            a context's emit entry, -4.1 ps); one repair round of 18 cells
                            closed both, and no end needed padding. FF hold at 80% read 4.5 ps
                            in both modes. This is the final layout.
==========================  =====================================================================

The final layout's stages, from ``build/eco4/*/log.txt``::

   Floorplan: ring client region 3.024 22.410 11.286 27.810, 108 flops, 6 a row in 20 rows
   ECO: 60 clusters, 52 on the grid, 4 in the register block, 4 in the contexts
   ECO: 840 spares in 60 clusters, farthest logic cell 15.5 um from a cluster (_067204_), cluster spread 2.6 um
   Scan ECO: 60 spare flops clocked, farthest 29.8 um from its leaf
   Scan ECO: 152 links moved
   Scan ECO: rebuffer8871 (INVx2_ASAP7_75t_R) taken out of a link of chain 10
   Scan ECO: 11291 scan flops in 16 chains
   ECO: 325 nets routed again
   ECO: shift after at slow, setup 1018.3 ps, hold 14.4 ps
   ECO: shift after at fast, setup 1067.0 ps, hold 4.8 ps
   ECO: shift after at minrc, setup 1068.4 ps, hold 4.5 ps
   ECO: func after at slow, setup 11.3 ps, hold 25.0 ps
   ECO: 18 repair cells after round 1
   ECO: 0 router violations, 0 antenna violations

The farthest logic cell lies 15.5 um from a spare cluster, against about
15 um in the target (14.9 um in the layout of commit 830d194).

Own checks
----------

Each own check ran on the final layout at commit 0429096, one by one, as
``make signoff`` runs them.

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
``make targets``                            core clock insertion 300.7 ps, skew 26.3 ps (SS)
                                            and 25.4 ps (FF); shift clock skew 31.4 ps worst
                                            (``clk_shift0`` at FF); SLVT 11.1%; hold buffers
                                            1.3% of cell area; every target met
``make check``                              PASS; chains of 702 to 709 flops (1.00%), groups
                                            2,809 to 2,832, 11,291 scan flops
``make bump-sources``                       the configuration's sources match the grid
``make scan-shift``                         SCAN PASS, 16 chains, 11,291 flops
``make shift-ir``                           pass; worst window group 1, VSS 0.823% at 1.25
                                            times its power
``make min-rc-hold``                        4.5 ps (``func``), 4.5 ps (``shift``)
``make four-state``                         all 17 runs of ``tb/tests.list`` without the
                                            random-start run pass in the simulator, the
                                            directed cases' own runs included
``make views``, ``make lef-check``          every view written and read back; the LEF equals
                                            release 1.2's; the views without port drivers give
                                            hold WNS 1.7 ps (``func``) and 3.5 ps (``shift``)
                                            at FF; 16 chains and 11,291 flops traced
==========================================  ==================================================

The views' ``func`` hold at FF without port drivers fell from 5.9 ps (layout
of commit 830d194) to 1.7 ps; the views leave out the drivers on purpose,
and sign-off, with them, reads 4.8 ps. The path was not traced.

Sign-off
--------

The full sign-off of ``mts_sorter_eco4`` with ``--record`` ran on the
final layout at commit 0429096 (``build/signoff_eco4``) in 126 minutes,
beside the own checks and CI. It gave SIGNOFF PASS, 30 passed, and wrote
the level's figures to ``runs/signoff.csv`` again, so ``record`` was not
judged. The lines below are from its log::

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       7 of 7 items passed
   SIGNOFF PASS mts_sorter_eco4: 30 passed; not applicable: antenna, rebuilt, levels, record

=============================  ===============  ===============  ===================
Figure                         Release 1.5      Layout 830d194   Layout 0429096
=============================  ===============  ===============  ===================
Setup, ``func`` SS             13.5 ps          20.6 ps          8.5 ps
Setup, ``shift`` SS            966.3 ps         1013.7 ps        1018.3 ps
Hold, worst at FF              4.7 ps           4.4 ps           4.8 ps (both modes)
Hold at FF, wires at 80%       4.6 / 4.1 ps     4.7 / 1.5 ps     4.5 / 4.5 ps
Power, ``func`` workload       81.04 mW         81.74 mW         81.39 mW
Static drop, VDD / VSS         1.63 / 1.61%     1.64 / 1.66%     1.64 / 1.60%
Cells in synthesis             59,059           59,934           60,330
Wire length                    582,516 um       594,836 um       591,337 um
Core clock insertion, skew     297.7, 33.7 ps   316.9, 32.0 ps   300.7, 26.3 ps
=============================  ===============  ===============  ===================

Each layout is new, so setup and hold are set by other paths. The worst
``func`` setup at SS is now the ``scan_en`` port into the scan enable of
``spare_53_flop0`` (8.5 ps), which the router read at 11.3 ps; the worst
hold at FF in both modes is the link from ``spare_0_flop0`` to
``u_regs.g_counter[8].count_q[22]`` (4.8 ps). No end needed padding in
this layout, so the hold at 80% rose to 4.5 ps in ``shift``.

Each deliberate fault was caught: ``retire_before_dispatch`` in
``backpressure`` seed 3, ``lapsed_abort``, ``finished_emit_hits`` (``4 hits
for rays that have finished sorting: HITS +1, HITS_IGNORED +3``) and
``finished_window_hits`` (``HITS +2, HITS_IGNORED +0, expected 1 and 1``)
in ``hits`` seed 6, ``tiny_to_zero`` in ``lanes`` seed 4, and
``shift_assertion`` and ``unreset_assertion`` in ``core_reset`` seed 8
(``mts_context.sv:528: Assertion failed in g_context[0]``). Coverage was
100% of 1,073 lines and 382 branches, and the mutants 26 of 30 and 20 of
20. The draw's survivors are the same four as before (2, 15, 25 and 30),
and they were not traced.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
0429096 in 2,169 s, niced beside this sign-off.

Not run or open
---------------

- The release run (``make signoff SIGNOFF_ARGS=--release`` and ``make views``
  on a clean checkout) was not made, so the repair release is not released.
- ``make signoff`` was not run as one command; its parts ran one by one.
- The bound check uses the model's key for the candidates that the lanes
  filter against ``tmax``, since the RTL shows no key for them.
- The shift case's random entries stop assertions armed before the reset
  in only about one entry in 20 of 2 or 3 rounds and one in 400 of 1 to 60;
  the sweep stops them at 21 cycles in each of the six seeds tried, with its
  fixed slots. With random slots the sweep missed them in some seeds, which
  was not traced.
- The ring client's assertion was never seen to fire, in shift or after it,
  so no test shows that its guard is needed.
- At window depth 6 every bench run passed except the rate bar of
  ``workload`` (902 beats per 1,000 cycles against 950), which the Sizing
  figures of the interface give for that depth.
- The views' ``func`` hold at FF without port drivers is 1.7 ps, not
  traced.
