Spare cell ECO
==============

Release 1.4 adds 840 spare cells to release 1.3's routed database and
repairs hold against wires faster than the SS RC rules give, as the
specification's section Tape-out base: spare cells and hold at minimum RC
describes. It changes no function. This record gives the run of ``make
eco2`` at commit 685d3ed (layout unchanged up to the release commit), the
full sign-off of its layout (``signoff run signoff/mts_sorter_eco2.toml
--record``), the own checks and views on it, and the traces of the
margins that fell.

``make eco2`` checked release 1.3's synthesized and final netlists, DEF and
GDS against ``eco/dispatch_stalls/release.sha256`` (all OK), ran the stages
with four threads each and needed one repair round. The extraction of each
round by the sign-off command took about seven minutes, and every layout
stage under a minute.

Spares
------

``flow/eco2_spares.tcl`` reports the grid and the counts in
``build/eco2/spares/spares.txt``::

   core_um 202.932 144.990 macro_area_um2 7408.1 cell_area_um2 22015.0 free_area_um2 19664
   grid 10 7 pitch_um 20.29 20.71 grid_clusters 52 tiles_under_macros 18
   register_clusters 4 context_clusters 4 clusters 60
   spares 840
   cluster_spread_um 7.84
   farthest_cell_um 14.78 input7698 23.73 2.29

A first trial took only the macros and their halos as blocked and put
clusters into the channels between the bank pairs, where the floorplan's
keep-outs allow no cell. The legalizer then moved 70 spares up to 40 um
(``spare_3_nand1``). The grid now takes the floorplan's keep-outs as
blocked, and every cell of a cluster lies within 7.8 um of its centre.
The farthest logic cell, an input buffer beside the ray state memory,
lies 14.8 um from its nearest cluster. 846 fillers were taken out under the
spares, and the other 88,531 stayed.

=====================  ==================  ===============
Cluster                Count               Place
=====================  ==================  ===============
grid                   52                  middle of the placeable part of each tile
register block         4                   the register block's cells cut in four along x
contexts               4                   middle of each context's cells
=====================  ==================  ===============

.. image:: ../doc/images/spares.png
   :width: 600

Spare flops and chains
----------------------

The groups took the spare flops in turn, each the free one nearest to one of
its leaves, and pairs then swapped between groups while that shortened
their clock wires. Each group gained 15 flops. The clock wires add 370 um in
all, and the farthest spare flop lies 27.8 um from the nearest flop on its
leaf (``spare_34_flop0``). A first trial gave the flops to the groups in
cluster order and reached 39.4 um. No spare flop joined the leaf of the
worst ``func`` setup path's launch or capture flop.

========  ===================  ===================
Figure    Release 1.3          Release 1.4
========  ===================  ===================
flops     11,220               11,280
groups    2,801 2,801 2,818    2,816 2,816 2,833
          2,800                2,815
chains    700 to 705 (0.71%)   703 to 709 (0.85%)
========  ===================  ===================

The scan stage moved 140 chain links, those beside the spare flops and at
the new chain boundaries. ``make scan-shift`` passed through every chain
(SCAN PASS, 16 chains, 11,280 flops), and the chain description of the
views lists the 60 spare flops with capture 0.

Hold repair at 80% and at sign-off's wires
------------------------------------------

The routed spares layout failed sign-off's hold at FF in both modes, on the
new links and on the chain head that the new cut gave ``scan_in[2]``. The
repair round read sign-off's SS and FF extraction and the FF extraction
scaled to 80% as three corners. It added 29 hold buffers and routed again,
and the next extraction passed. The router's own figures of the round
(``build/eco2/repair1/log.txt``) and sign-off's before and after follow.

====================================  ===========  ===========
Hold at FF (ps)                       Before       After
====================================  ===========  ===========
sign-off, ``func``                    -9.7         4.7
sign-off, ``shift``                   -30.3        4.7
wires at 80%, ``func``                -14.4        4.7
wires at 80%, ``shift``               -15.7        4.1
round's own timer at 80%, ``shift``   -17.0        4.3
round's own timer at FF, ``shift``    -29.5        4.1
====================================  ===========  ===========

The hold margin of the round is 4 ps at every corner. A first run with
1 ps added 19 buffers and left sign-off's FF hold at 1.4 ps in both modes,
on spare flop links. Below 4 ps at 80% there were only 19 endpoints in
``func`` and 24 in ``shift`` before repair, so the higher margin cost ten
cells. ``make min-rc-hold`` on the final layout reads 4.7 ps in ``func``
and 4.1 ps in ``shift`` (release 1.3: 0.4 and -1.9 ps).

Router and sign-off on the worst paths
--------------------------------------

``make correlation`` times the ten worst endpoints of each mode and check
of the final layout in the router, one mode at one corner a session, with
its own extraction (``build/eco2/final/correlation.rst``).

=====  =====  ======  ====================================================================  ========  ========  ========
Mode   Check  Corner  Endpoint                                                              Sign-off    Router  Router -
=====  =====  ======  ====================================================================  ========  ========  ========
func   setup  SS      ``u_regs.dispatch_stalls_q[31]$_SDFFE_PP0P_/D``                           13.5      -7.1     -20.6
func   setup  SS      ``u_lane1.distance_q[4]$_DFF_P_/D``                                       16.8       8.6      -8.2
func   setup  SS      ``u_lane1.distance_q[2]$_DFF_P_/D``                                       17.8       9.8      -8.0
func   setup  SS      ``u_lane1.distance_q[5]$_DFF_P_/D``                                       17.8       9.7      -8.1
func   setup  SS      ``u_lane1.distance_q[3]$_DFF_P_/D``                                       17.9       9.9      -8.0
func   setup  SS      ``spare_6_flop0/SE``                                                      30.6      27.1      -3.5
func   setup  SS      ``u_regs.ack_rdata[7]$_DFFE_PP_/D``                                       65.8      32.0     -33.8
func   setup  SS      ``u_regs.ack_rdata[19]$_DFFE_PP_/D``                                      67.4      35.6     -31.8
func   setup  SS      ``u_regs.ack_rdata[25]$_DFFE_PP_/D``                                      70.4      38.8     -31.6
func   setup  SS      ``u_regs.ack_rdata[23]$_DFFE_PP_/D``                                      80.0      51.4     -28.6
func   hold   FF      ``g_context[2].u_context.u_emit.g_entry[5].key_q[20]$_DFF_P_/SI``          4.7       5.7       1.0
func   hold   FF      ``u_gather.u_skid.tail_data[183]$_DFFE_PP_/SI``                            4.7       5.1       0.4
func   hold   FF      ``u_gather.u_skid.tail_data[180]$_DFFE_PP_/SI``                            4.8       6.3       1.5
func   hold   FF      ``u_lane0.box_id2_q[3]$_DFF_P_/SI``                                        5.1       5.5       0.4
func   hold   FF      ``u_gather.u_skid.tail_data[150]$_DFFE_PP_/SI``                            5.3       6.0       0.7
func   hold   FF      ``u_clock.u_ring_reset_sync.stage2_q$_DFF_P_/SI``                         18.8      18.9       0.1
func   hold   FF      ``u_ring.request_q[10]$_DFFE_PP_/SI``                                     19.5      20.3       0.8
func   hold   FF      ``u_ring.response_data_q[3]$_DFFE_PP_/SI``                                19.9      20.4       0.5
func   hold   FF      ``u_ring.request_q[26]$_DFFE_PP_/SI``                                     20.4      20.6       0.2
func   hold   FF      ``u_ring.request_q[21]$_DFFE_PP_/SI``                                     20.9      21.6       0.7
shift  setup  SS      ``u_clock.u_core_reset_sync.stage1_q$_DFF_P_/D``                         966.3     966.3       0.0
shift  setup  SS      ``u_clock.u_ring_reset_sync.stage1_q$_DFF_P_/D``                        1015.6    1014.4      -1.2
shift  setup  SS      ``scan_phase[1]``                                                       1258.9    1256.4      -2.5
shift  setup  SS      ``scan_phase[0]``                                                       1269.3    1268.7      -0.6
shift  setup  SS      ``u_slope.g_axis[0].diff_magnitude_q[18]$_DFF_P_/D``                    1386.4    1376.6      -9.8
shift  setup  SS      ``u_slope.g_axis[0].diff_magnitude_q[17]$_DFF_P_/D``                    1405.5    1396.0      -9.5
shift  setup  SS      ``u_slope.g_axis[2].diff_magnitude_q[18]$_DFF_P_/D``                    1406.3    1395.4     -10.9
shift  setup  SS      ``u_slope.g_axis[2].diff_magnitude_q[17]$_DFF_P_/D``                    1406.4    1395.4     -11.0
shift  setup  SS      ``u_slope.g_axis[0].diff_magnitude_q[19]$_DFF_P_/D``                    1407.4    1393.5     -13.9
shift  setup  SS      ``g_context[2].u_context.u_emit.valid[3]$_SDFF_PP0_/D``                 1422.4    1396.9     -25.5
shift  hold   FF      ``g_context[2].u_context.u_emit.g_entry[5].key_q[20]$_DFF_P_/SI``          4.7       5.7       1.0
shift  hold   FF      ``u_gather.u_skid.tail_data[183]$_DFFE_PP_/SI``                            4.7       5.1       0.4
shift  hold   FF      ``u_gather.u_skid.tail_data[180]$_DFFE_PP_/SI``                            4.8       6.3       1.5
shift  hold   FF      ``u_lane0.box_id2_q[3]$_DFF_P_/SI``                                        5.1       5.5       0.4
shift  hold   FF      ``u_gather.u_skid.tail_data[150]$_DFFE_PP_/SI``                            5.3       6.0       0.7
shift  hold   FF      ``g_context[0].u_context.u_window.g_entry[4].index_q[0]$_DFF_P_/SI``       5.6       5.9       0.3
shift  hold   FF      ``u_regs.g_counter[7].count_q[8]$_SDFFE_PP0P_/SI``                         5.8       6.2       0.4
shift  hold   FF      ``u_ray.slot_state[63]$_SDFFE_PP0P_/SI``                                   5.8       6.3       0.5
shift  hold   FF      ``u_lane0.step_exponent_q[24]$_DFF_P_/SI``                                 6.0       7.0       1.0
shift  hold   FF      ``u_slope.g_axis[1].inverse2_q[4]$_DFF_P_/SI``                             6.0       6.0       0.0
=====  =====  ======  ====================================================================  ========  ========  ========

The router's extraction reads the stall counter's top bit 20.6 ps slower
than sign-off's and below zero (-7.1 ps). In release 1.3 the same endpoint
read -2.6 ps in the router against 19.1 ps in sign-off, and the cause was
traced to the router's own extraction (Dispatch stall ECO, Router against
sign-off). Sign-off's extraction judges the layout. Hold agrees within
1.5 ps.

Margins against release 1.3
---------------------------

Sign-off's figures of release 1.3 come from its release run and those of
release 1.4 from the ``--record`` run above. The targets come from ``make
targets``, the shift window drop from ``make shift-ir``.

=====================================  ============  ============  =====================================
Margin                                 Release 1.3   Release 1.4   Cause of a fall
=====================================  ============  ============  =====================================
``func`` setup, SS (ps)                17.2          13.5          chain cut (below)
``func`` setup, FF (ps)                226.6         227.2
``shift`` setup, SS (ps)               966.7         966.3         same path from ``rst_core_n``,
                                                                   new coupling (0.4 ps)
``shift`` setup, FF (ps)               1,046.9       1,046.8       same endpoint, 0.1 ps
``func`` hold, SS (ps)                 19.9          19.9
``func`` hold, FF (ps)                 4.7           4.7           worst is now a spare flop link at
                                                                   the 4 ps repair margin (-0.03 ps)
``shift`` hold, FF (ps)                3.3           4.7
hold at FF, wires at 80% (ps)          0.4 / -1.9    4.7 / 4.1
core clock insertion (ps)              296.4         297.6         spare flops' load on 15 leaves
core clock skew, SS / FF (ps)          32.3 / 32.6   33.3 / 33.7   same
worst shift clock skew (ps)            28.7          29.2          same
clock slew (ps)                        37.5          38.6          same
SLVT share (%)                         9.2           9.1
hold buffer area (%)                   1.3           1.4           29 hold buffers
static drop, ``func`` (%)              1.630         1.631         the spare flops' clock and internal
                                                                   power
power, ``func`` (mW)                   80.93         81.03         same
worst shift window drop (%)            0.764         0.764
chain spread (%)                       0.71          0.85          60 more flops, cut again
=====================================  ============  ============  =====================================

The ``func`` setup fall was traced stage by stage by timing the path again
with sign-off's own script on both layouts. The worst path now runs from
``u_regs.stalls_q[0]`` to the stall counter's top bit
``u_regs.dispatch_stalls_q[31]``, which read 19.1 ps in release 1.3. The new
cut of the chains moved ``stalls_q[0]`` from the end of chain 1 to the head
of chain 2. Its output net now also runs 32.7 um east to the next flop's
scan input instead of 17.5 um west to a scan output buffer, so its
capacitance rose from 2.77 to 6.79 fF and its clock-to-output delay by
5.9 ps. Two new wires beside the counter's carry net ``eco1_028996`` (the
scan enable of ``spare_8_flop0`` and that flop's scan link) add 0.4 fF of
coupling and about 1.1 ps. The clocks of the path, its clock gate and its
CRPR are unchanged to 0.05 ps, and the repair round touched no net of it.
Lane 1's distance stage, release 1.3's worst, lost 0.4 ps to coupling from
a rerouted scan link and reads 16.8 ps.

Sign-off
--------

``signoff run signoff/mts_sorter_eco2.toml --record -j 10`` on the final
layout gave SIGNOFF PASS in 46 minutes::

   PASS  crossings    8 of 8 items passed, 195 s
   PASS  frozen       7 of 7 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mts_sorter_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals read ``cells_added`` 869 (840 spares and 29 hold buffers, at most
1,040), ``cells_moved`` 0, ``cells_removed`` 0 and ``nets_rerouted`` 480.
Sign-off's cell figures leave out fill and tap cells. The own checks on the
same layout passed: ``make targets``, ``make check`` (chains 703 to 709,
groups 2,815 to 2,833), ``make scan-shift``, ``make shift-ir``, ``make
four-state``, ``make bump-sources``, ``make min-rc-hold``, and ``make views
lef-check`` (the LEF equals release 1.2's).

Open points
-----------

- ``spare_6_flop0`` joined a leaf of group 0 in the ring client's region,
  which carries the ring clock in ``func``. A later ECO that takes it for a
  core register must account for that clock. The other 59 spare flops are
  on core clock leaves.
- The 80% scale of the minimum-RC estimate is an assumption, because the
  kit's extraction rules have one corner.
- The router's extraction reads the counter's top bit below zero, as in
  release 1.3.
