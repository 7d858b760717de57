Area recovery
=============

Release 1.0 synthesizes to 76,546 cells in the synthesis report, which counts
the ten macros (76,536 standard cells as sign-off counts them), and 12,801
flip-flops, against the plan's 50,000 cells and 7,000 flip-flops. This record measures where the
cells and the flip-flops of that netlist go, names each change that the
measurement justified, and gives the figures before and after.

Measurement of release 1.0
--------------------------

``make breakdown`` runs synthesis with each unit kept as its own module
(``tools/breakdown.tcl``, same libraries, cells and register policy as the
flow) and lists the flip-flops of the flow's flat netlist by register group
(``flow/register_groups.py``). Kept borders stop some optimization, so the
unit figures add up to 81,073 cells where the flat netlist has 76,546, both
in the synthesis report's count with the macros. The flip-flop counts are
the flat netlist's own.

==============================  ======  =========  ======  =========================
Unit                            Cells   Area, um2  Flops   Plan, cells
==============================  ======  =========  ======  =========================
Sorting contexts (four)         38,884  5,338      4,868   22,000
Entry lanes (two)               20,331  2,576      2,201   12,000
Queue store and crossbar        7,838   6,734      2,149   6,000
Ray control (with two macros)   4,793   2,405      1,137   5,000 with gather
Gather                          3,515   548        1,346
Registers and counters          2,838   367        529     3,000 with ring, clocks
Dispatch and hit registers      2,313   327        457     2,000
Ring client, clocks, top        561     70         114
==============================  ======  =========  ======  =========================

The queue's and the ray control's areas include the macros. Each context
splits into the insertion window (4,630 cells), the emit buffer (1,933) and
its control (3,158).

About one cell in six is an inverter (13,380). The kit's plain flip-flop
has only an inverted output, and the netlist keeps every register's true
polarity, so most flip-flops bring an inverter with them. A flip-flop
removed saves about two cells.

Register groups
~~~~~~~~~~~~~~~

The largest groups of the flat netlist, by unit. Widths are per copy.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - Group
     - Width x copies
     - Flops
     - What it holds, and whether it is needed
   * - window and emit buffer keys
     - 32 x 8 x 2 x 4
     - 2,048
     - The ordered key of each held entry. Bit 31 and bits 7:0 of a key are
       always zero (interface document, Entry distance), so 576 of these
       flops hold constants.
   * - window and emit buffer handles
     - 24 x 8 x 2 x 4
     - 1,536
     - The candidate handle, carried to the port. Needed.
   * - window and emit buffer indices
     - 5 x 8 x 2 x 4
     - 320
     - The entry index, part of the sort order. Needed.
   * - context masks
     - 32 x 3 x 4
     - 384
     - ``want`` and ``finished`` are needed. ``count_mask`` is a decode of
       ``window_count``, which the context also holds, so it is state kept
       twice.
   * - context distances
     - 32 x 2 x 4
     - 256
     - ``window_hit`` and ``threshold_key``. Only bits 31:8 can change a
       comparison with a key.
   * - queue bank input words
     - 64 x 8
     - 512
     - The write word at each bank's pins. Key bits 31 and 7:0, the parity
       of byte 0 and the spare bit are constant, 88 flops in all.
   * - queue write words
     - 64 x 2
     - 128
     - The two lanes' write words, with the same 22 constant flops.
   * - queue staging words
     - 63 x 8
     - 504
     - Read data at each bank's pin corner, which the parity check reads.
       Needed.
   * - context input registers
     - 61 x 2 x 4
     - 488
     - Two returned entries per context. 72 of them hold constant key bits.
   * - queue read tracking
     - 8 or 5 x 2 x 4 x 3
     - 312
     - Bank and index of each read in flight, three stages deep. Needed.
   * - lanes, slope terms
     - per lane
     - 2 x 522
     - ``d = s - o`` and its rounding (stage 1 and 2), the carried inverse
       (stage 1 and 2), the product ``d x inverse`` (stage 3), the carried
       limit ``tmax`` (stages 1 to 4) and the subtriangle part of the
       handle (stages 1 to 5). Every one depends only on the beat and the
       ray, never on the box, so both lanes hold the same values.
   * - lanes, box terms
     - per lane
     - about 600 and 550
     - The step of the box face, its alignment, the sum and the result.
       Needed once per lane.
   * - gather skid buffer
     - 219 x 2
     - 438
     - The candidate port's two-entry skid buffer. Needed by the interface.
   * - gather stages A to C
     - 218, 208, 208
     - 634
     - The beat while the ray table and ray state are read. Stage B only
       waits for the macros.
   * - setup skid buffer
     - 184 x 2
     - 368
     - The setup port's two-entry skid buffer. Needed by the interface.
   * - complete-ray list
     - 6 x 64
     - 384
     - The first-in first-out list of complete slots. Needed, since all 64
       slots can be complete at once.
   * - slot state and epoch
     - 2 x 64 x 2
     - 256
     - Needed (busy bit and epoch per slot).
   * - dispatch port registers
     - 71 x 4
     - 284
     - The output registers, 36 of them with constant key bits.
   * - dispatch hit registers
     - 44 x 4
     - 176
     - Slot, epoch and distance of each hit. Distance bits 7:0 cannot
       change a comparison with a key.
   * - event counters
     - 32 x 14
     - 448
     - Needed (interface document, registers).

Changes
-------

The measurement pointed at three causes, and each became one change.
Each alters what a unit keeps or computes, so the change was reviewed before
its RTL was written (Design review, Review of the area recovery).

Compares against every hit
  Each held entry of a window and of an emit buffer compared its key with
  all four hit distances, 64 compares of 32 bits per context and 76 with
  the returned entries and the held distance. An entry is beyond some
  matching hit exactly when it is beyond the nearest matching one. Each
  part now picks its nearest matching hit, from one order of the four
  registered hits that dispatch computes, and each held entry compares once.
  The hit distance bits had driven 93 loads each through a buffer tree, the
  worst path of release 1.0 at synthesis.

Bits that cannot change a result
  Every key has bit 31 and its low byte clear, so only key bits 30:8 and
  distance bits 31:8 can decide a compare. The window, the emit buffer,
  the context inputs, the dispatch port registers, the hit registers and
  the take now hold only those bits, and the bank write registers no
  longer hold constants. The bank word and its parity check are unchanged.

Work done twice in the lanes
  The slope term ``(s - o) x inverse``, its rounding, and the carried
  maximum distance and subtriangle header depend on the beat and the ray
  only. Both lanes computed and held them. A shared slope stage now does
  this once, and each lane keeps the path of its own box.

The register that held the count mask became a decode of the count that the
context also holds, and the counter read was recoded in range.

The first synthesis of the changes gave 58,799 cells with a worst slack of
-327 ps, on a path from the window's slot register through the slot match,
the nearest-hit select and the returned entries' compare into the insert
select. The returned entries therefore compare against each hit again, in
parallel with the slot match, which costs 24 compares in all and put the
worst synthesis slack back on an unchanged path (-172 ps, ready input to
the dispatch pointer).

Before and after at synthesis
-----------------------------

Flat synthesis with the flow's script (``make synth``) and the breakdown
with the units kept apart (``make breakdown``). Release 1.0 is commit
93422e9 and the changed RTL commit bee3921.

==============================  =============  =============
Figure                          Release 1.0    Commit bee3921
==============================  =============  =============
Cells, synthesis report         76,546         60,300
Flip-flops                      12,801         11,182
Cell area with macros, um2      18,061         15,727
Worst slack at synthesis, ps    -194           -172
==============================  =============  =============

The synthesis report counts the ten macros as cells. Sign-off counts
standard cells only: 76,536 in release 1.0's record and 60,290 in release
1.1's (run record Sign-off).

==============================  ======  ======  ======  ======
Unit (units kept apart)         Cells           Flops
------------------------------  --------------  --------------
..                              1.0     1.1     1.0     1.1
==============================  ======  ======  ======  ======
Sorting contexts (four)         38,884  25,668  4,868   4,096
Entry lanes and slope stage     20,331  15,495  2,201   1,612
Queue store and crossbar        7,838   7,081   2,149   1,967
Ray control                     4,793   4,673   1,137   1,129
Gather                          3,515   3,521   1,346   1,346
Registers and counters          2,838   2,792   529     529
Dispatch and hit registers      2,313   2,243   457     389
Ring client, clocks, top        561     592     114     114
Total                           81,073  62,065  12,801  11,182
==============================  ======  ======  ======  ======

Layout
------

The flow ran unchanged on the new netlist inside the frozen outline. The
placed design's utilization fell from 54.2% at the first synthesis of
release 1.0 to 47.2% against the frozen core (``make check``), and the
router met timing on the first pass (func SS setup 15.7 ps, FF hold 3.7
ps, router's extraction).

The floorplan and scan check failed on that layout::

   FAIL tile 5,0 holds 155 flops, 109/19/20/7 by group, over the limit of 64

The ring client's 108 flops form one clock domain that its own clock mux
ties to group 0, so the scan script cannot deal them to other groups. The
placer had pulled them into one tile south-east of the banks, beside the
registers of the ring handshake, where the tile held few other flops. In
release 1.0 they sat in a crowded tile of the corridor and passed by
chance. The floorplan now keeps them in a region of 12 um by 6 um across a
tile boundary, and the scan swap, which replaces each flop, keeps the
replacement in the flop's region group. (The first try lost every member,
because the swap deletes and creates the cell.)

The region's first place, above the ray state next to the ring pins, put
the placed design outside the placement bar of 5% of the period: setup
WNS -72.3 ps, led by the slope stage's multiplier, whose cells the region
pushed apart. The region then moved against the west core edge in the
south-west corner, centred on the first tile row boundary. The ring flops
split 58 and 50 between two tiles, and the placed design came within the
bar.

=====================================  ================  ================  ================
Placed and routed (router's figures)   First layout      Region above the  Region in the
                                                         ray state         south-west corner
=====================================  ================  ================  ================
Commit                                 bee3921           2857624           ad64c7f
Placed setup WNS, func SS              -54.0 ps          -72.3 ps          -44.3 ps
Routed setup WNS, func SS              15.7 ps           3.3 ps            4.6 ps
Routed hold WNS, FF (func / shift)     3.7 / 3.7 ps      6.5 / 3.3 ps      4.7 / 4.3 ps
Core clock insertion                   not measured      343.1 ps          315.9 ps
Crowded tiles                          1                 0                 0
=====================================  ================  ================  ================

Sign-off and before and after
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` on the layout of commit ad64c7f
ended in SIGNOFF OPEN: 27 checks passed and the mutant check is open, as
``tb/pending`` lists (run record Mutants). Every own check passed and
``make views`` wrote every view. The record is in ``runs/signoff.csv``
(commit 6e8b7fb), and the report's lines are in the run record Sign-off.

The table compares release 1.0 (commit 03d3298, its release run and
``make targets``) with this run. Sign-off's figures come from its report;
the others from the make target named in the row.

====================================  ========================  ========================
Figure                                Release 1.0               Release 1.1 layout
====================================  ========================  ========================
Cells at synthesis (sign-off)         76,536                    60,290
Flip-flops                            12,801                    11,182
Routed cells without taps and fill    88,233                    68,756
Cell area, routed                     12,934 um2                10,186 um2
Utilization, sign-off (routed)        60.8%                     52.6%
Utilization, ``make check``           54.18%                    47.24%
Power, ``func`` window (TT)           85.57 mW                  81.06 mW
Static drop VDD / VSS, ``func``       1.2541% / 2.1933%         1.2496% / 1.9869%
Worst shift window drop (1.25x)       0.93%                     0.72%
Setup WNS, SS, ``func`` / ``shift``   19.4 / 946.7 ps           10.7 / 968.0 ps
Hold WNS, FF, ``func`` / ``shift``    2.5 / 2.5 ps              3.9 / 3.9 ps
Hold WNS, SS, ``func`` / ``shift``    20.2 / 17.7 ps            11.9 / 11.9 ps
Core clock insertion                  316.9 ps                  315.9 ps
Core clock skew SS / FF               34.3 / 30.4 ps            35.5 / 32.1 ps
Worst shift clock skew                37.9 ps                   35.5 ps
Chain lengths                         798 to 801 flops          696 to 701 flops
SLVT share of cells                   11.4%                     10.2%
Hold buffers, share of cell area      1.4%                      1.3% (1,654 cells)
Wire length                           756,836 um                582,713 um
CI (``.ci/run`` on a clean clone)     938 s                     640 s
====================================  ========================  ========================

The CI time of release 1.1 was measured at commit c0e585e on an otherwise
idle machine. At commit ad64c7f, beside a running sign-off, it was 690 s. Setup at ``func`` SS has less slack than in release
1.0, and its worst path moved from the ready input of dispatch to the
slope stage's first stage (``u_gather.lane_s`` into the alignment of
``s - o``), which now drives both lanes. The routed cell area fell by 21%,
close to the 21% of the cells at synthesis.

What was not done
-----------------

The breakdown shows further waste that this release leaves in place:
gather's stage B (208 flops that only wait for the macros, which would
need the ray table read one cycle earlier), the one-hot bank numbers of
the queue's read tracking (192 flops where 72 would do), and an inverter
behind most flip-flops, which comes from the kit's scan flop and the
netlist's rule of true register polarity. Each of the first two saves a
few hundred cells and touches a timed macro path or the queue's read
crossbar, so they were left for a later change. The block remains about
10,000 cells above the plan's 50,000.
