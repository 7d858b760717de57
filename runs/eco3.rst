Abort disable ECO
=================

Release 1.5 adds ``CONTROL`` bit 2, ``abort_disable``, and the ``ID``
0x4D545303 in metal and via layers alone, on the spare cells of release
1.4, as the specification's section Metal-only ECO: abort disable
describes. This record gives the run of ``make eco3`` at commit d601fd1,
the full sign-off of its layout, the own checks on it, and the margins
against release 1.4.

``make eco3`` checked release 1.4's netlist, DEF and GDS against
``eco/spare_cells/release.sha256`` (all OK), synthesized the sources with
both patches (59,069 cells, 11,223 registers), placed the 18 gates of the
table on spares, routed the 45 touched nets and passed sign-off's
parasitics, slack and electrical checks on the first routed layout, so no
repair was needed. The stages took under a minute each and the extraction
by the sign-off command 23 minutes, beside the release run of release 1.4.

Gate patch
----------

Synthesis of the patched sources made one ``threshold_valid`` register in
each context. In the routed netlist of release 1.4 each has three loads:
its own next state (an AOI21 in contexts 0, 2 and 3, an OA21 behind an
inverter in context 1), the scan link to the next flop, and one gate in the
abort cone, which is the one cut pin of the context. In the register block,
the gates reuse the nets that release 1.4 already has for ``write_control``
and its complement, the inverted core reset, the address decode of 0x02 and
of 0x00, and the read data of bits 0 and 2 ahead of the read data register.
Before the patch, each named net and each cut pin was read from release
1.4's netlist, and ``flow/eco3_patch.tcl`` stops if a cut pin is not on the
net that the table gives.

``build/eco3/patch/patch.txt`` lists each gate with its spare, the distance
from the cells that it joins (or from its row's place), and the free spares
that the cluster keeps after the ECO::

   gate                     kind  spare                   distance free spares left in the cluster
   abort_disable            flop  spare_53_flop0            9.1 um 6
   write_select             aoi   spare_53_aoi0             7.4 um 6
   abort_disable_next       and   spare_53_and0             3.6 um 6
   control_address          nand  spare_53_nand1            3.4 um 6
   control_bit              nor   spare_53_nor1             0.4 um 6
   control_read             and   spare_52_and0             7.1 um 12
   read_bit2                or    spare_53_or0              6.8 um 6
   id_select                and   spare_6_and0              8.1 um 11
   read_bit0                or    spare_6_or0               6.4 um 11
   abort_gate0              or    spare_10_or0              3.9 um 12
   abort_gate1              nor   spare_19_nor1             3.0 um 12
   abort_gate2              or    spare_44_or0              3.9 um 12
   abort_gate3              or    spare_59_or0              7.1 um 12
   abort_disable_true       inv   spare_53_inv0             1.3 um 6
   abort_disable_west       buf   spare_14_buf0             0.9 um 12
   abort_disable_east       buf   spare_18_buf0             0.5 um 12
   abort_disable_south      buf   spare_9_buf0              0.5 um 12
   abort_disable_north      buf   spare_29_buf0             0.5 um 12

``spare_53_flop0`` was the nearest spare flop to ``count_enable_q`` whose
clock tree has a group clock mux at its root, and it hangs on the same leaf
(``clknet_leaf_16__012033_``), so the register needs no clock change. Its
cluster gave seven of the 18 gates and keeps six spares (an inverter, a
NAND2, a NOR2, the OAI22, the XOR2 and the buffer). The four buffers carry the bit
about 150 um from the register block to the contexts along the row of
clusters north of the south banks. Every spare that a gate took lay within
9.1 um of its anchor. ``doc/images/spares_used.png`` shows the 18 spares
over the layout.

.. image:: ../doc/images/spares_used.png

Routing
-------

The incremental route reran the 45 touched nets (the 18 gates' inputs and
outputs, the nets that lost a cut pin, and the tie nets of the eleven
clusters whose spares left their tie) on M2 to M7, with no router or
antenna violation. The detailed router also moved the wires of one net it
did not have to, ``_005522_`` in context 3, which is why sign-off counts
46 rerouted nets. M8, M9 and the vias between them are unchanged, as the
frozen check confirms. ``flow/net_layers.py`` sums the touched nets' wires
by layer in release 1.4's DEF and in the ECO's (17 of the 45 nets are new
and have no wire in release 1.4)::

   layer  release 1.4           release 1.5
   M2      28 nets    78.2 um    45 nets   122.8 um
   M3      28 nets    60.3 um    45 nets   107.5 um
   M4      15 nets    66.2 um    31 nets   107.6 um
   M5       5 nets    20.7 um    17 nets   115.8 um
   M6       1 net     16.2 um    13 nets   165.3 um
   M7       1 net     23.5 um     6 nets   128.6 um
   all     28 nets   265.2 um    45 nets   747.6 um

Paths through the gates
-----------------------

``flow/eco3_paths.tcl`` times the worst path through each gate's output in
``func`` on sign-off's extraction. The worst setup path through the patch
runs from ``spare_53_flop0`` through the inverter and three buffers to
context 3's ``want[30]`` at 91.4 ps; paths from the ring request through
the write and read-back gates have 130 ps or more. The worst FF hold path
through the patch is the flop's own scan link into
``u_regs.g_counter[2].count_q[15]`` at 28.4 ps, which release 1.4 already
had; through the new gates it is 41.6 ps, the bit's own hold loop.

Sign-off
--------

``signoff run signoff/mts_sorter_eco3.toml -j 6 --record`` on the final
layout (``build/eco3/final``, commit d601fd1) gave SIGNOFF PASS in about
two hours, beside the release run of release 1.4, whose timing audits and
this run's took most of that time::

   PASS  frozen       10 of 10 items passed, 406 s
   PASS  crossings    8 of 8 items passed, 866 s
   PASS  equiv        6 of 6 items passed, 1196 s
   PASS  slack        36 of 36 items passed, 1213 s
   PASS  bench        17 of 17 items passed, 1905 s
   PASS  gatesim      24 of 24 items passed, 3063 s
   PASS  mutants      2 of 2 items passed, 3624 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mts_sorter_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes in ports, pins, pin order, outline,
placement, base layers, clock tree, M8, V8 and M9, and the goals read 0
cells added, removed, moved and resized, with 46 nets rerouted. The
equivalence check proved the layout equal to the synthesis of the sources
with both patches, and the crossing check accepted ``spare_53_flop0`` as a
destination of the qualified ring request. The bench and the gate-level
runs on the final netlist ran the new checks of ``CONTROL`` and ``ID`` and
the directed cases, which run inside the ``ring`` run, since sign-off allows
at most 12 bench runs. Coverage was 100% of 1,043 lines and 367 branches,
and the mutants 26 of 30 and 20 of 20 in control logic, with survivors 3,
15, 25 and 30 as before (run record Mutants). The RTL check proved 10,863
of 11,279 registers' next states and left the rest to 64 random runs of
20,000 cycles, with no difference. The run recorded its 22 figures in
``runs/signoff.csv``.

The own checks on the final layout, run one by one in the project's build:
``make targets`` and ``make check`` passed (figures below),
``make scan-shift`` gave SCAN PASS on 16 chains of 11,280 flops with
``spare_53_flop0`` now capturing the bit, ``make shift-ir`` passed at
0.764% worst, ``make four-state`` passed all 12 runs of the patched bench
(the random start left out), and ``make min-rc-hold`` read 4.6 ps in
``func`` and 4.1 ps in ``shift``. ``make views`` wrote the hand-off views,
with the LEF equal to release 1.2's and the FF Liberty views, timed without
port drivers, at 5.1 ps (``func``) and 2.6 ps (``shift``) hold, as in release
1.4. ``make signoff`` with the four levels was not run.

Margins against release 1.4
---------------------------

Sign-off's figures of release 1.4 come from its release run of commit
28a0fd0, those of release 1.5 from the ``--record`` run above.

=====================================  ============  ============  =====================================
Margin                                 Release 1.4   Release 1.5   Cause of a fall
=====================================  ============  ============  =====================================
``func`` setup, SS (ps)                13.53         13.53
``func`` setup, FF (ps)                227.2         228.1
``shift`` setup, SS (ps)               966.3         966.3
``shift`` setup, FF (ps)               1,046.8       1,046.8
``func`` hold, SS (ps)                 19.89         19.73         same scan link in the slope unit
``func`` hold, TT (ps)                 11.63         11.53         same
``func`` hold, FF (ps)                 4.68          4.68
``shift`` hold, FF (ps)                4.68          4.68
hold at FF, wires at 80% (ps)          4.66 / 4.1    4.65 / 4.1    same path, 0.01 ps
core clock insertion (ps)              297.6         297.7         extracted again, 0.1 ps
core clock skew, SS / FF (ps)          33.3 / 33.7   33.3 / 33.7
worst shift clock skew (ps)            29.2          29.2
clock slew (ps)                        38.6          38.6
SLVT share (%)                         9.1           9.1
hold buffer area (%)                   1.4           1.4
static drop, ``func`` (%)              1.631         1.631
power, ``func`` (mW)                   81.03         81.04         the patch's 18 gates switch
worst shift window drop (%)            0.764         0.764
chain spread (%)                       0.85          0.85
wire length (um)                       582,033       582,516       the patch's wires, 483 um more
=====================================  ============  ============  =====================================

Hold at SS and TT in ``func`` fell by 0.16 and 0.10 ps on the scan link
from ``u_slope.g_axis[1].inverse2_q[2]`` to ``inverse2_q[4]``, at about
(36, 82) um. No rerouted net comes within 25 um of it (the nearest, the
wire from the register block to the first buffer, runs below y = 53 um), and
its cells, wires and clock are those of release 1.4, so the fall comes from
the new extraction of the whole layout; it was not traced further. The
minimum-RC figure moved from 4.66 to 4.65 ps on the same path from
``spare_13_flop0``, which rounds to 4.6 ps.

Continuous integration
----------------------

``make ci`` now also runs the lock, design, bench, coverage and mutant
checks of ``mts_sorter_eco3`` on the patched copy, beside those of
releases 1.2 and 1.3. ``.ci/run`` on a clean clone of commit 4422d19 with
an empty home folder passed in 2,078 s. It ran at the lowest priority
beside release 1.4's release run and this ECO's sign-off, so its time on an
idle machine was not measured; the three source checks side by side took
883, 896 and 1,046 s of it.
