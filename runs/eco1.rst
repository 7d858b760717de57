Dispatch stall ECO
==================

Release 1.3 adds the ``DISPATCH_STALLS`` counter (register 0x1E) and the new
``ID`` value 0x4D545302 as a functional ECO on release 1.2's routed
database, as the specification's section Functional ECO: dispatch stall
counter describes. This record gives the runs of ``make eco1`` and of the
sign-off at commits 524cdcc (first layout, section First full sign-off)
and 1e2f52e (final layout), on a new machine with an empty build folder.
At 524cdcc ``make eco1`` rebuilt release 1.2's
synthesized netlist, DEF and GDS byte for byte (``sha256sum -c
eco/dispatch_stalls/start.sha256``) and then ran the ECO stages in
32 minutes from an empty build folder, with four threads for each layout
stage. The release run of commit f03b11c (Releases, Release 1.3), on
another machine, built a final layout whose every recorded sign-off figure
equalled the record, and release 1.2 and the ECO passed under the release
bars. No checksum of the ECO's files was kept from commit 1e2f52e, so byte
equality with that build is not shown.

Logic delta
-----------

Synthesis of the patched RTL gives the netlist that the equivalence check
holds the ECO to. ``flow/eco_delta.py`` compares it with release 1.2's
netlist by register and copies the fan-in cone of every new or changed
register input (``build/eco1/delta/report.txt``): 321 cells, of which 40
are new flops, one is the counter's clock gate, and 32 are the read data
registers ``ack_rdata``, whose D inputs are joined to the new read
multiplexer.

===========================  ======
Kind                         Cells
===========================  ======
Flops (DFFHQN, then scan)    40
Clock gate (ICG)             1
AO21, AO32, AO33, AO331      94
OA22, OA211, OA331, OAI21    14
AND2 to AND4                 27
OR2 to OR4                   24
NAND2, NOR2                  24
INV                          90
BUF                          4
FA                           3
Total                        321
===========================  ======

The 40 flops are ``ev_stalls[3:0]`` in dispatch (one stall a port,
registered), ``stalls_q[3:0]`` in the register block (its copy one cycle
later) and the counter ``dispatch_stalls_q[31:0]``.

The patched netlist has 1,012 cells fewer than release 1.2's (59,288
against 60,300 in synthesis's own count; sign-off counts 59,278 and
60,290), though it adds 40 flops and the counter. In the release 1.3 run,
the two netlists' cell lists were compared by type. The largest
differences are in SLVT complex gates, inverters and buffers (AO221 SLVT 303 fewer, AO32 SLVT 157, AO22
SLVT 143, OA331 SLVT 142, INVx1 RVT 278, BUFx2 and BUFx4 RVT 140). Both
netlists meet the 1,111 ps clock by synthesis's layout estimate with 1 ps
to spare; their worst slacks with ideal clocks and wires are -172.2 ps
(release 1.2) and -250.7 ps (patched). This points to the timing-driven
mapping settling on a different, smaller solution for the changed RTL; the
mapping itself was not traced. The delta takes only the cones of new or changed registers, so the rest of that
netlist does not enter the layout; the equivalence check holds the layout
to the patched netlist as a whole.

Stages
------

The figures are those of ``make eco1`` at commit 1e2f52e, which holds the
fixes of the first full sign-off (section First full sign-off below).

======  =================================================================
Stage   Result
======  =================================================================
add     321 cells added and connected, 32 ``ack_rdata`` D pins moved to
        the new multiplexer
place   321 cells placed legally with every start cell locked, mean move
        2.2 um, farthest 9.3 um (75 cells moved more than a row from the
        placer's spot, since no site was free nearer)
clock   ``ev_stalls`` takes the group of ``isect_valid`` and ``stalls_q``
        that of ``dispatched_q``, both group 0. ``ev_stalls`` joins
        ``clknet_leaf_63__012036_``, whose buffer is 27.8 um from the four
        flops, and ``stalls_q`` ``clknet_leaf_34__012036_``, 17.7 um away.
        The counter's gate goes on group 2, which had the fewest flops
        (2,801, 2,801, 2,786 and 2,800), and taps
        ``clknet_leaf_3__012033_``, whose estimate gives its flops
        289.0 ps against the group's mean of 276.5 ps; a clock buffer
        follows the gate
scan    the 4 ``ev_stalls`` flops go into a group 0 chain after
        ``u_queue.g_bank_input[6].wdata[15]``, the 4 ``stalls_q`` flops into
        a group 0 chain after the core reset synchronizer's second stage,
        and the 32 counter flops into a group 2 chain; the group's chains
        are cut again at their boundaries. 58 links moved, 16 chains of
        11,220 flops. The gate's test enable joins ``net4725``, the
        buffered enable of ``u_regs.g_counter[6].u_gate``
route   357 start fillers removed under new cells (89,121 kept), 444 nets
        routed again, 0 router and 0 antenna violations
repair  one round (below): 1 hold buffer, 1 slew buffer (on the net that
        now drives ``scan_out[2]``), 33 ECO cells resized (13 up, 20 to
        a faster Vt), 366 start fillers removed, 0 router and 0 antenna
        violations
final   fill, DEF, netlist and GDS in ``build/eco1/final``; 324 ECO
        cells: 321 from the delta, the gate's clock buffer and the two
        repair buffers
======  =================================================================

Chains after the ECO (``build/eco1/scan/scan_chains.txt``):

=======  ==============  ========================  =============
Group    Flops           Chains                    Release 1.2
=======  ==============  ========================  =============
0        2,801 (+8)      700, 700, 700, 701        2,793
1        2,801           700, 700, 700, 701        2,801
2        2,818 (+32)     704, 705, 704, 705        2,786
3        2,800           700, 700, 700, 700        2,800
=======  ==============  ========================  =============

The longest chain is 0.71% over the shortest, and the largest group 0.64%
over the smallest, inside the plan's 2% and 1%.

Timing repair
-------------

Each round extracts the routed ECO layout with sign-off's own rules
(``signoff run --only parasitics,slack,electrical -D layout=<stage>``, in
``build/eco1/extractN``), repairs both modes at both corners on those
parasitics with every start cell locked, and routes again. Make allows up
to four rounds; the second extraction passed, so one round was run.

==========  ===================  ====================  ==========================
Extraction  ``func`` setup, SS   Hold, FF              Misses
==========  ===================  ====================  ==========================
extract1    -354.7 ps, 19        -0.06 ps, 1           setup: ``stalls_q[2]`` to
(route)     endpoints miss       endpoint              ``dispatch_stalls_q[31]``;
                                                       hold: ``scan_in[10]``;
                                                       slew 388 ps at the
                                                       ``scan_out[2]`` buffer
extract2    17.2 ps              4.7 ps (``func``),    none; electrical passes
(repair1)                        3.3 ps (``shift``)
==========  ===================  ====================  ==========================

The counter's 32-bit increment came from synthesis without placement or
sizing, so it missed by 355 ps before the repair, which met it by sizing
33 of the ECO's cells.

A first version of the scan stage, before commit 524cdcc, put the new
``ev_stalls`` flops at a chain's head and left the scan input's hold
buffers where they were, behind ``dispatched_q[1]`` (20 fF). Sign-off's
setup then read 9.6 ps. The scan stage now keeps the input's buffers with
the chain head, which gave the 17.2 ps above.

Router against sign-off
-----------------------

``make correlation`` times the ten worst endpoints of each mode and check
from sign-off's run (extract2) again in the router's timer on the final
database, with its own extraction (``build/eco1/final/correlation.rst``).
Each mode is timed at each corner in a session of its own: setup at SS,
hold at FF. The figures below come from the recipe's commands, run in a
scratch folder on the final database and ``extract2`` of the release 1.3
run, whose sign-off figures equal those of commit 1e2f52e. ``make
correlation`` in a second build of the same files, at commit a87fdbe, gave
the same table:

=====  =====  =====================================================  ===================  ================  ======================
Mode   Check  Endpoints                                              Sign-off (ps)        Router (ps)       Router - sign-off (ps)
=====  =====  =====================================================  ===================  ================  ======================
func   setup  ``u_lane1.distance_q[1..5]``                           17.2 to 18.6         9.4 to 11.0       -7.6 to -7.8
func   setup  ``u_regs.ack_rdata``, five bits                        64.6 to 80.4         30.7 to 49.9      -29.2 to -33.9
func   hold   ``u_gather.u_skid.tail_data[180]/SI`` and nine more    4.7 to 20.9          5.1 to 21.6       0.0 to 1.6
shift  setup  reset synchronizers, slope and emit registers          966.7 to 1,418.8     965.8 to 1,396.0  -0.9 to -25.7
shift  setup  ``scan_phase[1:0]`` (outputs)                          1,258.9 and 1,269.3  1,256.4 and        -2.5 and -0.6
                                                                                          1,268.7
shift  hold   ``u_slope.g_axis[2].inverse1_q[14]/SI`` and nine more  3.3 to 6.9           5.1 to 8.2        0.0 to 3.5
=====  =====  =====================================================  ===================  ================  ======================

The router reads setup 7.6 to 7.8 ps worse than sign-off on the lane paths
and about 30 ps worse on the read data path, and hold 0 to 3.5 ps kinder.
The shift hold link of release 1.2 that the router read 29 ps kinder than
sign-off is now 3.5 ps kinder, since each round repairs on sign-off's own
parasitics rather than the router's.

The counter's most significant bit (``u_regs.dispatch_stalls_q[31]``),
which sign-off reads at 19.1 ps and so just outside its five worst, reads
-2.6 ps in the router with its own extraction (in the session of ``make
views`` that writes the ``func`` constraints). Timed in the router with
sign-off's SS SPEF, the same path reads 20.9 ps. Stage by stage, the
router's own extraction makes each of the path's 35 stages 0.3 to 3.9 ps
slower, so that the data arrive 22.9 ps later: the counter's long carry
and select chain gathers the difference that the lane path shows over
fewer stages.

The first version of this script timed both modes in one session, reading
the ``shift`` constraints on top of the ``func`` ones. It read the
``scan_phase`` outputs at -102.3 and -90.3 ps against sign-off's
+1,258.9 and +1,269.3 ps, since the ``func`` constraints' maximum delay of
1,111 ps from ``clk_test`` to ``scan_phase`` still stood in ``shift``.
Read alone, the ``shift`` constraints give the figures above; the other
endpoints' ranges read the same in both versions.

``make timing`` times the final layout in the router with its own
extraction, now one mode at one corner a session. It reads ``func`` setup
-2.6 ps at SS (the counter's top bit, above) and hold 5.1 ps at FF, and
``shift`` setup 965.8 ps at SS and hold 4.0 ps at FF. The earlier version
of the script, with both corners in one session, read ``shift`` hold at FF
0.6 ps kinder (4.6 ps) and at SS 1.1 ps harsher (13.2 against 14.3 ps) on
the same layout, as a generated clock's latency mixes the corners there.

Hold with wires at 80%
----------------------

Sign-off times hold at FF with the SS RC rules. ``make min-rc-hold`` scales
sign-off's FF SPEF to 80% (``flow/scale_spef.py``) and times hold again in
the router's timer, one mode a session with the fast corner alone, the
parasitics read before the constraints so that the port budgets take
their reference pins from the clock arrivals with wires. On the release
1.3 run's final database (the recipe's commands in a scratch folder), and
again through ``make min-rc-hold`` in a second build of the same files, it
read ``func`` 0.4 ps and ``shift`` -1.9 ps, the worst at ``scan_in[2]``
and ``scan_in[14]``, whose budgets set a minimum input delay of 0 at the
mean clock arrival. At a scale of 1.0 the same script read 4.7 ps and
3.7 ps against sign-off's 4.7 ps and 3.3 ps, so it is up to 0.4 ps
optimistic. The first version of the script, with both corners and both
modes in one session, read 0.3 ps and -1.9 ps at 80%.

This is an estimate, not a corner that sign-off checks, and it shows that
the smallest hold margins would not hold with wires 20% faster than the SS
rules give. It is listed as a weakness.

Before and after
----------------

Release 1.2's figures are from its recorded sign-off (add0409) and own
checks; the ECO's from the sign-off extraction ``extract2`` and the own
checks on the final layout of commit 1e2f52e.

======================================  ==============  ==============  ========================================
Figure                                  Release 1.2     ECO             Cause
======================================  ==============  ==============  ========================================
Setup, ``func`` SS                      21.4 ps         17.2 ps         lane 1 distance stage, as in release
                                                                        1.2; launch clock 4.2 ps later (below)
Hold, ``func`` FF                       4.7 ps          4.7 ps          same path
Hold, ``shift`` FF                      2.7 ps          3.3 ps          repaired on sign-off's parasitics
Core clock insertion (SS)               295.6 ps        296.4 ps
Core clock skew, SS / FF                31.6 / 32.6 ps  32.3 / 32.6 ps
Shift clock skew, worst                 28.4 ps         28.7 ps
SLVT share                              9.2%            9.2%
Hold buffers                            1.4%            1.3%
Chains                                  696 to 701      700 to 705      40 new flops
Shift window drop, worst at 1.25 times  0.77%           0.764%          group 1, VSS
======================================  ==============  ==============  ========================================

The ``func`` setup fall was traced later, during release 1.4, by timing the
path again with sign-off's own script on the sign-off layouts and
parasitics of both releases' release runs, which reproduced 21.368 and
17.205 ps exactly. The worst path is the same in both, from
``u_lane1.sum_magnitude_q[25]`` to ``u_lane1.distance_q[4]``, and its data
path and capture clock are unchanged (0.06 ps). Its launch clock arrives
4.21 ps later. The counter's clock gate ``u_regs.u_stall_gate.u_cell`` was
tapped from ``clknet_leaf_3__012033_``, which also clocks lane 1's clock
gate ``u_lane1.g_gate[4]``. The leaf's load rose from 13.42 to 16.72 fF and
the net was routed again, so the leaf buffer lost 2.01 ps, the longer wire
to lane 1's gate 1.43 ps and the gate itself 0.64 ps on the slower slew.
The clock stage chose the tap by the counter flops' arrival alone and did
not time the flops already on that leaf. All 110 flops behind
``u_lane1.g_gate[4]`` and 67 more on the leaf now get their clock 4.2 to
6.6 ps later, so every lane 1 distance endpoint lost about 4.2 ps.

======================================  ===========  ===========
Launch clock stage                      Release 1.2  Release 1.3
======================================  ===========  ===========
``clkbuf_leaf_3__012033_`` (BUFx6f)     27.81 ps     29.82 ps
wire to ``u_lane1.g_gate[4]/CLK``       4.46 ps      5.89 ps
``u_lane1.g_gate[4]`` CLK to GCLK       17.15 ps     17.79 ps
launch clock latency at the flop        278.47 ps    282.68 ps
======================================  ===========  ===========

On the first layout (commit 524cdcc) the core clock insertion was 306.1 ps
and its skew 42.0 ps at SS; the only clock change between the two layouts
is the leaf that the stall flops join, which is now within 28 um of them.

First full sign-off
-------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 524cdcc, on a new machine
with an empty build folder, rebuilt release 1.2 byte for byte (the three
SHA-256 sums matched) and gave SIGNOFF PASS for ``mts_sorter`` (28 passed,
every figure equal to its record). ``mts_sorter_eco1`` gave SIGNOFF FAIL,
27 passed, failed clocks and electrical::

   FAIL  electrical   10 of 13 items passed, 878 s
           fail slew/func/SS: 4 pins over; worst output8188/A 0.388 ns (at most 0.32), _085124_/B2 0.3797 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst output8188/A 0.388 ns (at most 0.32), _085124_/B2 0.3797 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  clocks       23 of 25 items passed, 7621 s
           fail slew/func/TT: 76.021 ps (at most 60), u_dispatch.ev_stalls[3]$_SDFF_PP0_/CLK; 4 of 11222 pins over
           fail slew/shift/TT: 76.021 ps (at most 60), u_dispatch.ev_stalls[3]$_SDFF_PP0_/CLK; 4 of 11222 pins over
   SIGNOFF FAIL mts_sorter_eco1 (not signed off): 27 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

The repair rounds had run sign-off's parasitics and slack checks only, so
none of the three was seen before. Causes, read from the final netlist and
DEF:

- Clock slew. The four ``ev_stalls`` flops were placed at about
  (131, 52) um and joined the leaf of ``isect_valid[0]``, whose buffer
  stands at (188, 113) um, about 117 um away. The ``stalls_q`` flops' leaf
  buffer was 93 um from them. The clock stage now joins each set to the
  ungated leaf of the reference's group whose buffer is nearest to it.
- Slew at ``scan_out[2]``. Cutting group 0's chains again made
  ``g_context[0].u_context.u_emit.g_entry[6].handle_q[19]``, a start flop,
  the tail of chain 2, so its output net now runs to the scan output's
  buffer at the edge as well as to its own logic (``_085124_``). Each repair
  round now runs a slew and load repair on sign-off's parasitics before the
  setup repair, and the loop also requires sign-off's electrical check to
  pass.
- ``scan_en`` without a buffer. Synthesis ties the new clock gate's test
  enable to the ``scan_en`` port, and the add stage kept that net. The scan
  stage now joins it to the buffered test enable of the nearest clock gate
  of release 1.2.

The own checks of that ``make signoff`` on the failing layout all passed:
core insertion 306.1 ps, skew 42.0 ps (SS) and 34.9 ps (FF), shift clock
skew at most 37.6 ps (``clk_shift0`` at FF), SLVT 9.2%, hold buffers 1.3%,
floorplan and chain check PASS (groups 2,801, 2,801, 2,818 and 2,800), SCAN
PASS on 16 chains of 11,220 flops, worst shift window drop 0.764% (group 1,
VSS, at 1.25 times its power), the four-state runs, and the views, whose
LEF equals release 1.2's.

Full sign-off of the final layout
---------------------------------

``signoff run signoff/mts_sorter_eco1.toml -j 10 --record`` on the final
layout of commit 1e2f52e (the ECO level alone; release 1.2 had passed in
the same session on the byte-equal rebuilt database) ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 93 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  size         2 of 2 items passed, 122 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  macros       15 of 15 items passed, 369 s
   PASS  bench        17 of 17 items passed, 371 s
   PASS  frozen       7 of 7 items passed, 550 s
   PASS  crossings    8 of 8 items passed, 558 s
   PASS  equiv        6 of 6 items passed, 564 s
   PASS  electrical   13 of 13 items passed, 681 s
   PASS  parasitics   3 of 3 items passed, 681 s
   PASS  slack        36 of 36 items passed, 693 s
   PASS  corners      11 of 11 items passed, 700 s
   PASS  lvs          7 of 7 items passed, 766 s
   PASS  coverage     7 of 7 items passed, 812 s
   PASS  power        5 of 5 items passed, 1527 s
   PASS  rtl          7 of 7 items passed, 1541 s
   PASS  gatesim      24 of 24 items passed, 1760 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  routing      5 of 5 items passed, 2160 s
   PASS  mutants      2 of 2 items passed, 2273 s
   PASS  exceptions   3 of 3 items passed, 6758 s
   PASS  constrained  19 of 19 items passed, 6758 s
   PASS  clocks       25 of 25 items passed, 6758 s
   PASS  sdc          22 of 22 items passed, 6759 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mts_sorter_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

