Repair release
==============

The repair release mends four faults of release 1.5's logic, as the
specification's section Repair release: retire, abort, entry distance and
assertions describes, and lays the patched sources out anew. This record
gives the faults with the tests that show them, the bench runs, the layout
runs of ``make repair`` and the full sign-off of the level
``mts_sorter_eco4``.

Faults and tests
----------------

Each mend was written on its own copy of release 1.5's patched sources,
with its own directed case in the bench patch. Each case was run once with
the bench patch alone on the unmended RTL, where it failed, and once with
every patch, where it passed. The four ``[[fault]]`` entries of
``signoff/mts_sorter_eco4.toml`` repeat that check inside sign-off: each
takes one mend out of the RTL patch again, and the bench must fail.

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
- The context assertions fire in shift. Every assertion is now held off
  while ``scan_en`` is high. Case ``shift_entry``, in the ``core_reset``
  run. On the unmended RTL: ``mts_context.sv:499: Assertion failed in
  g_context[1]`` at entry 4 of 16.

The bound on the keys is exact: each slab distance is held as a signed
integer count of 2^-283 in 640 bits, and the check runs on every key that
the model computes and on every key that leaves a dispatch port, in every
run. On the unmended RTL the first case of the report gave 0x32800000
against a bound of 0x32000000 and now gives 0. A separate harness, not kept
in the project, drove 5 million random corner values through the slope and
lane RTL. The mended RTL equalled the model with no key above the bound,
and the unmended RTL exceeded it for 15,924 of 1 million.

The shift case stops the clocks low after 150 to 600 cycles of random
traffic, enters shift as the Scan test guide says, runs 40 to 120 rounds of
``clk_test`` with random ``scan_in``, leaves shift, applies both resets and
checks 30 rays against the model. It repeats this 16 times, because only
about one entry in eight reaches a state that the first assertion rejects.
Seeds 1 to 8 of the case alone all failed on the unmended RTL and all passed
after the mend.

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

Synthesis of the patched sources gives 59,944 cells and 11,233 registers,
against 59,069 and 11,223 for release 1.5's sources with the same script.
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
                            the FF hold at 80% at 4.7 ps (``func``) and 1.5 ps (``shift``). This is
                            the final layout.
==========================  =====================================================================

The final layout's stages, from ``build/eco4/*/log.txt``::

   Floorplan: ring client region 3.024 22.410 11.286 27.810, 108 flops, 6 a row in 20 rows
   ECO: 60 clusters, 52 on the grid, 4 in the register block, 4 in the contexts
   ECO: 840 spares in 60 clusters, farthest logic cell 14.9 um from a cluster (rebuffer3143), cluster spread 4.6 um
   Scan ECO: 60 spare flops clocked, farthest 26.6 um from its leaf
   Scan ECO: 144 links moved
   Scan ECO: rebuffer3630 (INVx1_ASAP7_75t_R) taken out of a link of chain 15
   Scan ECO: 11291 scan flops in 16 chains
   ECO: 317 nets routed again
   ECO: hold_pad_0 pads u_slope.g_axis[1].inverse1_q[23]$_DFF_P_/SI in shift, 29.2 ps short
   ECO: hold_pad_1 pads u_ring.in_data_q[4]$_DFF_P_/D in shift, 16.2 ps short
   ECO: shift after at slow, setup 1013.7 ps, hold 9.4 ps
   ECO: shift after at fast, setup 1066.0 ps, hold 2.7 ps
   ECO: shift after at minrc, setup 1067.7 ps, hold 1.2 ps
   ECO: func after at slow, setup 22.6 ps, hold 20.3 ps
   ECO: 102 repair cells after round 1
   ECO: 0 router violations, 0 antenna violations

The router's own extraction read ``func`` setup at 18.9 ps after the
``eco`` stage of release 1.2's flow on the patched sources.

Own checks
----------

Each own check ran on the final layout at commit 830d194, one by one, as
``make signoff`` runs them.

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
``make targets``                            core clock insertion 316.9 ps, skew 28.4 ps (SS)
                                            and 32.0 ps (FF); shift clock skew 37.6 ps worst
                                            (``clk_shift0`` at SS); SLVT 9.5%; hold buffers
                                            1.7% of cell area; every target met
``make check``                              PASS; chains of 702 to 708 flops (0.85%), groups
                                            2,810 to 2,832, 11,291 scan flops
``make bump-sources``                       the configuration's sources match the grid
``make scan-shift``                         SCAN PASS, 16 chains, 11,291 flops
``make shift-ir``                           pass; worst window group 1, VSS 0.862% at 1.25
                                            times its power
``make min-rc-hold``                        4.7 ps (``func``), 1.5 ps (``shift``)
``make four-state``                         all 16 runs of ``tb/tests.list`` without the
                                            random-start run pass in the simulator, the
                                            directed cases' own runs included
``make views``, ``make lef-check``          every view written and read back; the LEF equals
                                            release 1.2's; the views without port drivers give
                                            hold WNS 5.9 ps (``func``) and 3.4 ps (``shift``)
                                            at FF; 16 chains and 11,291 flops traced
==========================================  ==================================================

Sign-off
--------

The full sign-off of ``mts_sorter_eco4`` with ``--record`` ran on the
final layout at commit 830d194 (``build/signoff_eco4``) in 119
minutes, beside the own checks, the views and CI. It gave SIGNOFF PASS, 30 passed. Its
first ``--record`` wrote the level's figures to ``runs/signoff.csv``, so
``record`` was not judged. The lines below are from its log::

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS mts_sorter_eco4: 30 passed; not applicable: antenna, rebuilt, levels, record

=============================  ===============  ===================
Figure                         Release 1.5      Repair release
=============================  ===============  ===================
Setup, ``func`` SS             13.5 ps          20.6 ps
Setup, ``shift`` SS            966.3 ps         1013.7 ps
Hold, worst at FF              4.7 ps           4.4 ps (``shift``)
Hold at FF, wires at 80%       4.6 / 4.1 ps     4.7 / 1.5 ps
Power, ``func`` workload       81.04 mW         81.74 mW
Static drop, VDD / VSS         1.63 / 1.61%     1.64 / 1.66%
Cells in synthesis             59,059           59,934
Wire length                    582,516 um       594,836 um
Core clock insertion, skew     297.7, 33.7 ps   316.9, 32.0 ps
=============================  ===============  ===================

The layout is new, so setup and hold are set by other paths than release
1.5's. The drop and power stay within 0.05% and 0.7 mW. The hold
at 80% in ``shift`` is lower because the padded links got only as much
delay as reached 1 ps at every corner in the round that padded them.

The worst paths: ``func`` setup at SS from
``u_slope.g_axis[2].inverse2_q[2]`` to ``product_q[27]`` (20.6 ps), and
``shift`` hold at FF on the padded link from ``spare_6_flop0`` to
``u_slope.g_axis[1].inverse1_q[23]`` (4.4 ps). Each deliberate fault was
caught: ``retire_before_dispatch`` in ``backpressure`` seed 3 (``slot 55
epoch 2 retired while index 19 is still offered``), ``lapsed_abort`` in
``hits`` seed 6, ``tiny_to_zero`` in ``lanes`` seed 4 and
``shift_assertion`` in ``core_reset`` seed 8. Coverage was 100% of 1,063
lines and 376 branches, and the mutants 26 of 30 and 20 of 20. Survivors
2, 15, 25 and 30 of this draw were not traced.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
55558da in 1,958 s, niced beside this sign-off.

Not run or open
---------------

- The release run (``make signoff SIGNOFF_ARGS=--release`` and ``make views``
  on a clean checkout) was not made, so the repair release is not released.
- ``make signoff`` was not run as one command; its parts ran one by one.
- The bound check uses the model's key for the candidates that the lanes
  filter against ``tmax``, since the RTL shows no key for them.
- The shift case catches the unmended RTL in about one entry in eight, so
  its 16 entries in ``core_reset`` catch it with a probability of about
  0.88 for a new seed; seed 8 catches it at entry 4. The assertions are
  armed again as soon as ``scan_en`` falls, before the reset has acted,
  and the bench turns them off for that time.
- The ring client's assertion was never seen to fire in shift, so no test
  shows that its new guard is needed.
- Hits for an aborted ray that waits in the emit part for the retire
  register still count in ``HITS``, as they do for an exhausted ray there.
- Hold at FF with wires at 80% is 1.5 ps in ``shift``, above the repair's
  floor of 0.5 ps but below release 1.4's 4.1 ps. The padded links have
  no more room nearby.
