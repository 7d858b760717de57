Sorter specification
====================

The sorter ``mts_sorter`` sits in each ray-tracing unit between traversal's
culling stage and the intersectors. It takes the micro-triangle candidates
that survive culling, gives each a conservative entry distance, keeps them
per ray, and passes each ray's candidates on to the intersectors in order of
increasing distance. A confirmed hit stops a ray as soon as nothing nearer
than the hit is left. The block is one flat level, built in ASAP7 for 0.9
GHz at the SS corner (0.63 V, 100 C).

What is visible at the ports and in the registers, with all bit layouts,
is given in the interface document (Sorter interface). This document
describes how the block produces that behaviour and how it is laid out.

Data flow
---------

A beat on the west port carries the slot and epoch of one ray and a
subtriangle header with at most two micro-triangle boxes, and it is decoded
on its own. The beats of a ray arrive one after another and the last one has
``cand_tlast`` set. Only one ray fills at any time. From the west
port to the queue banks the pipeline is two candidates wide.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 16 12 40 10

   * - Instance
     - Module
     - Clock
     - Work
     - Cycles
   * - ``u_gather``
     - ``mts_gather``
     - group 0
     - Takes each beat through a two-entry skid buffer, splits it into the
       header and two boxes, and fetches the slot's ray table and ray state
       words once per ray, at its first beat, keeping them for the rest of
       the ray.
     - 2
   * - ``u_slope``
     - ``mts_slope``
     - group 0
     - Computes the terms of the beat that do not depend on the box, once
       for both lanes: ``s - o`` with its outward rounding and its product
       with the inverse direction. Carries the ray's maximum distance and
       the subtriangle header beside them.
     - 5, fixed
   * - ``u_lane0``, ``u_lane1``
     - ``mts_lane``
     - group 0, 1
     - Dequantizes one box, adds its face term to the shared slope terms,
       forms the entry distance and key, and drops the candidate if the
       key is beyond the ray's maximum distance.
     - 5, fixed
   * - ``u_queue``
     - ``mts_queue``
     - group 1
     - Numbers the entries of the filling ray, writes them to the banks,
       reports the ray complete, and grants the contexts' reads.
     - 1 to write
   * - ``u_ray``
     - ``mts_ray_ctrl``
     - group 3
     - Keeps the slot states, performs setups, lists completed rays, hands
       them to idle contexts and sends retires.
     -
   * - ``g_context[0..3].u_context``
     - ``mts_context``
     - group 2, 2, 3, 3
     - Sorts one ray at a time through an insertion window and an emit
       buffer, and applies hits.
     - per ray
   * - ``u_dispatch``
     - ``mts_dispatch``
     - group 3
     - Holds the hit registers and the four output registers at the east
       edge.
     - 1
   * - ``u_regs``
     - ``mts_regs``
     - group 3
     - Holds the registers and event counters and the core side of the
       ring handshake.
     -
   * - ``u_ring``
     - ``mts_ring_client``
     - ring
     - Receives, forwards and answers ring packets.
     -
   * - ``u_clock``
     - ``mts_clock_reset``
     - all
     - Contains the test clock divider, the shift clock gates, the group
       clock muxes and the reset synchronizers.
     -

The memories are ``u_queue.u_bank0`` to ``u_queue.u_bank7``,
``u_ray.u_ray_table`` and ``u_ray.u_ray_state``. The clock column gives the
group clock that the RTL assigns, which equals ``clk_core`` in functional
mode (see Clocks and modes).

A ray's life runs as follows. A setup makes its slot filling. Its beats pass
through gather, the lanes and the queue store, and the ray is complete when
its last beat has left the lanes. The ray state then receives the final
count and the sorting status, the slot becomes sorting, and the slot number
joins a list of complete rays (64 deep, first in, first out). The
lowest-numbered idle context takes the oldest complete ray, sorts it and
emits its entries to dispatch. When the ray is over, the context sends a
retire, and the slot becomes idle once the retire has transferred.

Entry distance
--------------

The key of a candidate is a lower bound on the distance at which the ray
enters the candidate's box. For each axis the lane picks the box face that
the ray meets first, from the sign of the inverse direction, and computes
the slab distance of that face as the sum of two products: the distance from
the ray origin to the subtriangle origin times the inverse direction, and
the quantized face offset times the inverse direction scaled by the
quantization step. The entry distance is the largest of the three axis
distances and zero. The arithmetic is done in the 24-bit RF24 format, and
each rounding goes in the direction that can only make the result smaller,
so rounding never moves a candidate behind a hit that it could still beat.
Results outside the format's range move the same way. A result below
2^-126 in magnitude goes to 0 or to 2^-126 with its sign, whichever lies in
its rounding direction, and a result beyond ``MAX`` that would have to move
away from zero takes its axis out of the maximum. A negative face term
beyond ``-MAX`` stays at ``-MAX``, because the product term never exceeds
``MAX``, so that axis's sum is at most 0. The key is the entry distance as an F32 pattern with the low byte clear,
which orders correctly as an unsigned integer.

The exact rule, step by step, is in the interface document (Sorter
interface, Entry distance). A lane drops a candidate whose key is greater
than the ray's maximum distance from the setup. Hits are not seen by the
lanes, because a ray gets hits only once its filling has ended.

The first product depends only on the beat and the ray, never on the box,
so it is computed once per beat in the shared slope stage (``u_slope``).
There, stage 1 aligns ``s - o``, stage 2 rounds it outward, and stage 3
multiplies it by the inverse direction. Stage 2 flags a difference that
passes ``MAX`` in its rounding direction, and the flag keeps the axis out of
the maximum in the lanes' stage 4. Each lane computes the face term of
its own box in stages 1 and 2, aligns it to the frame of the shared product
in stage 3 from the shared stage 2 registers, adds the shared product in
stage 4, and rounds, takes the largest axis and compares with the maximum
distance in stage 5. The shared stage loads on every valid beat, whichever
of its boxes are valid, so both lanes always see the terms of their own
beat.

Queue store
-----------

The eight banks hold 64 slots of 32 entries each, which is 2,048 entries or
256 words per bank. Entry ``i`` of slot ``s`` is stored in bank
``(i + s) mod 8`` at row ``4s + floor(i / 8)``. Two consecutive entry
indices therefore always lie in different banks, and the two writes of one
beat never collide. Adding the slot turns the interleave, so that entry 0 of
the rays, which all rays have, is spread over all eight banks.

The queue store keeps the running entry count of the filling ray in a
register and restarts it at the ray's first beat. Box 0 of a beat takes the
next index before box 1. A candidate that would be the 33rd entry or later
is dropped and counted, and the ray is marked overflowed. Each entry word
holds the key, the handle and an even parity bit for each of its seven data
bytes.

=======  ==================================================
Bits     Field
=======  ==================================================
31:0     key (bit 31 and bits 7:0 are always 0)
55:32    handle
62:56    even parity of bytes 0 to 6 (bit 56 covers bits 7:0)
63       spare, written 0
=======  ==================================================

The write registers keep only the bits that can be nonzero, and the macro
pins of the constant bits are tied to 0. The read side stages all 63 used
bits beside the bank and checks every byte's parity there, before the
context input registers. An entry read with a parity fault is counted and
still delivered. A context keeps only key bits 30:8, so a fault in key bit
31 or in bits 7:0 changes the count but not the order or the dispatched
key.

A bank has one port, and the eight banks carry at most eight accesses per
cycle. Writes come first. The contexts share the remaining banks in
round-robin order, and each context is granted up to two entries per cycle
in different banks. A grant returns its entry four cycles later, through the
bank access, a staging register beside the bank's pin corner, and the
context's input register.

Sorting contexts
----------------

A context has a window part and an emit part, and each part may hold a
different ray. The window is a sorted list of ``WINDOW_DEPTH`` entries, and
the emit buffer has the same depth.

The window sorts a ray in passes. In each pass the context asks the queue
for all entries of the ray that have not yet been moved to the emit buffer,
and inserts up to two returned entries per cycle. Of the entries whose {key,
index} pair lies above the pass threshold, it keeps the nearest
``WINDOW_DEPTH``. The threshold is the highest pair that has gone to the
emit buffer so far. A 32-bit moved mask records those entries, and later
passes do not read them again. Once a pass has read its last entry and the
emit buffer has drained, the whole window is copied into the emit buffer in
a single cycle. The window then starts the next pass, or the next ray if
this one has no entries left, while the emit buffer offers one entry per
cycle to dispatch, nearest first.

A ray is finished once each of its entries has either gone to the emit
buffer or been removed by the hit filter. An entry that a hit removes,
from the window or as it returns from the queue, is marked done as well,
so no later pass reads it again. A ray with at most
``WINDOW_DEPTH`` entries is therefore sorted in one pass, with no empty pass
after it. The {key, index} pair is unique within a ray, so entries with
equal keys are emitted once each, in index order.

Pass ``k`` of a ray with ``n`` entries reads the ``n - (k - 1) x
WINDOW_DEPTH`` entries not yet moved, at most two per cycle. At depth 8 a
ray of 32 entries reads 32, 24, 16 and 8 entries in four passes, which is
80 reads or at least 40 cycles for 32 emitted entries. Long rays therefore
emit below the peak of one entry per cycle.

Hits
~~~~

Each hit return is registered at the east edge in ``u_dispatch``. One cycle
later the registered slot, epoch and distance are compared with every entry
held in the windows and emit buffers of all four contexts, alongside that
cycle's insert compare. Each part matches a hit against the slot and epoch
of its own ray while that ray is still sorting: the window while it reads,
holds entries or has evicted an entry in the pass, and the emit part while
its buffer holds entries. A ray that has finished sorting and waits for its
retire therefore takes no hit, which then counts in ``HITS_IGNORED``.
``u_dispatch`` orders the four registered distances once,
ties going to the lower port, and each part picks the nearest of its
matching hits from that order. An entry is beyond some matching hit exactly
when it is beyond the nearest one, so each held entry needs a single
compare. The two returned entries compare against each hit separately, in
parallel with the slot match, because the insert select waits for them.

Keys and distances are compared on bits 30:8 of the key and bits 31:8 of
the distance. A key has bit 31 and its low byte clear, so ``key > d`` and
``d < key`` give the same result on these bits as on all 32, for every
32-bit distance ``d``. The contexts, the hit registers and the dispatch
port registers hold only these bits, and the port rebuilds the key with
its constant bits. A matching hit does three things:

- It invalidates the entries of the part whose key is greater than the hit
  distance. The surviving entries stay a sorted prefix of the list.
- It lowers the ray's held hit distance, which starts at the maximum
  distance from the setup and never rises. Several hits for one ray in a
  cycle act as the nearest of them.
- It takes part in the insert compare of the same cycle. An entry is
  inserted only if its key is not greater than the smaller of the held
  distance and the cycle's matching hits.

A ray is retired early, with the reason aborted, when nothing valid remains
in its emit buffer and its hit distance lies strictly below the key of the
pass threshold. Each entry not yet moved then has a key at least equal to the
threshold's key, which is greater than the hit. The rule must be strict,
because an unread entry whose key equals the hit distance is still owed to
the intersectors. If the condition does not hold, the pass goes on with the
lower distance as its insert filter.

Seen from the ports, the abort is certain once a hit lies below an entry
already offered and enough entries of the ray wait. That offered entry
puts the threshold above the hit. Without an eviction, the window, the emit
buffer, one entry on its way to dispatch and the two entries returned in
the hit's compare cycle hold at most ``2 x WINDOW_DEPTH + 3`` of the
entries not yet offered. With one more waiting, the pass is still reading
or has pushed an entry out. The ray then ends two cycles after the hit is
sampled at the earliest. With the context's retire register free, the
window writes the aborted retire at once. Otherwise the ray moves to the
emit part, which is empty at that point, and the emit part writes the
aborted retire in the cycle after the register empties.
The rule and its latency are given in the interface document (Sorter
interface, Ray retire).

A hit that no context can match is counted and ignored. Hits are never
written to the ray state, because the context that holds a ray also holds
its hit distance.

Dispatch
--------

Each intersector port has one output register for valid and data. The
register loads when it is empty or its port is ready, and
``isect<n>_ready`` drives its hold enable directly, because a registered
ready would either lose a transfer or halve the port's rate. In each cycle
the ports that can load take emitted entries from the contexts in
round-robin order, and dispatch adds the context number to the data.

There is no hit compare on the output registers. Once an entry is offered,
valid and data hold until the transfer, as the valid and ready rules
require. A hit removes entries from the emit buffers one cycle after it is
sampled. Only the few entries already loaded into output registers by then
can still leave beyond the hit. The limit on how late such an entry may
leave is in the interface document (Sorter interface, Dispatch), and the
testbench checks it in every run.

Setup, retire and slot states
-----------------------------

Each slot has a state and a 2-bit epoch, kept in flops in ``u_ray`` and
cleared by a core reset. These flops alone decide whether a setup or a beat
is taken. The copy of the status in the ray state memory is data for the
contexts and is never used for that decision, because the memory keeps its
contents through a reset.

=========  ===================================  =================================
State      Entered                              Left
=========  ===================================  =================================
idle       at reset, on the retire transfer     when a setup is performed
filling    when a setup is performed            when the last beat leaves the lanes
sorting    when the last beat leaves the lanes  on the retire transfer
=========  ===================================  =================================

``setup_ready`` comes from a register, and a two-entry skid buffer sits
behind the setup port. A setup waiting in it is performed in a cycle in
which the ray table has no first-beat read and the ray state write port has
no completion write. If the slot is idle, the setup stores the origin and
inverse direction in the ray table, and the maximum distance, a count of
zero, the filling status and the epoch in the ray state, and the slot
becomes filling with the new epoch. Otherwise it is dropped and counted.

Gather sees the slots held in the setup skid buffer. A ray's first beat
waits while a setup for its slot is held there. Without the wait, the first
beat's read would win the ports over the setup, see the slot still idle and
drop the ray, and the slot would stay filling with no beats to end it.

A ray's beats are taken only if its slot is filling and the first beat's
epoch equals the slot's epoch. The other cases are listed in the interface
document (Sorter interface, Ordering and conflicts), with the rule for
reusing a slot and epoch pair.

The contexts offer retires, and ``u_ray`` loads one at a time into the
retire output register in round-robin order. ``retire_ready`` drives that
register's hold enable directly. On the retire transfer the slot becomes
idle. A context's retire is passed over while a port output register holds
an entry with its slot and epoch. The compare reads only registers, so the
retire leaves two cycles after the last such entry at the earliest, and it
costs no cycle while every port is ready.

Memories
--------

Each macro is wrapped by its own module (``mts_sram_256x64``,
``mts_sram_64x256`` or ``mts_regfile_64x64``). The wrapper holds the macro's
enables low while ``scan_en`` is high, which keeps the macros idle in shift.
Read data is valid in the cycle after the read. The project writes its own
simulation models of the three macros, because the kit has none that matches
their Liberty pins. The macros' Liberty views are typical only. Their timing
is derated by 10%, and every figure that rests on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 17 10 26 25

   * - Instance
     - Macro
     - Words x bits
     - Contents
     - Access and rate at the full input rate
   * - ``u_queue.u_bank0`` to ``u_bank7``
     - ``fakeram_256x64``
     - 256 x 64
     - Entries: key (32), handle (24), parity of each of seven bytes
     - One port. At most two writes per cycle over the eight banks, and
       each entry is read at least once.
   * - ``u_ray.u_ray_table``
     - ``fakeram7_64x256``
     - 64 x 256
     - Origin and inverse direction of each slot in RF24
     - One port. Written at setup and read at a ray's first beat, about
       54% of cycles.
   * - ``u_ray.u_ray_state``
     - ``fakeregfile_64x64``
     - 64 x 64
     - Maximum distance, count, overflow, status, epoch, parity
     - Both ports on the core clock. Written at setup and completion and
       read at the first beat and the take, each port about 54% of cycles.

The macros are accessed for ray events only, and a beat or a hit costs no
macro access. The ray table is read once for each first beat, including the
first beat of a ray that is then dropped, and written once for each setup
performed. At 950 beats per 1,000 cycles and an average ray of about 3.5
beats in the sustained workload, about 270 rays start in 1,000 cycles. Two
accesses per ray then keep the ray table and each ray state port busy about
54% of cycles. The banks see at most 1.9 writes per cycle and at least as
many reads, which leaves more than half of their accesses for the contexts'
re-reads.

The macro area follows from the LEF sizes.

=======================  =============  =====  ==========
Macro                    LEF size (um)  Count  Area (um2)
=======================  =============  =====  ==========
``fakeram_256x64``       16.72 x 42.00  8      5,617.9
``fakeram7_64x256``      33.25 x 46.80  1      1,556.1
``fakeregfile_64x64``    8.36 x 28.00   1      234.1
Total                                   10     7,408.1
=======================  =============  =====  ==========

Clocks and modes
----------------

============================  =================  ====================  ==============================================
Clock                         Source             Period                Drives
============================  =================  ====================  ==============================================
``clk_core``                  port               1.111 ns              every register but the ring's and the divider's
``clk_ring``                  port               10 ns, asynchronous   the ring client
``clk_test``                  port               2.5 ns                the shift clock divider
``clk_shift0`` to ``3``       divided clk_test   10 ns, 2.5 ns apart   one group of flops each, in shift
============================  =================  ====================  ==============================================

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 25 65

   * - Mode
     - Case analysis
     - Timed
   * - ``func``
     - ``test_mode`` = 0
     - ``clk_core`` and ``clk_ring``, with every functional port. The scan
       ports are timed against ``clk_core`` for capture and for the scan
       enable's settling. ``clk_test`` is declared as well, to give the
       divider's registers a clock.
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk_test`` and the four shift clocks. Each scan port is timed
       against its own shift clock, and ``scan_phase`` against ``clk_test``.
       The functional ports keep their ``func`` budgets, taken against the
       shift clocks. ``clk_core`` and ``clk_ring`` are declared as well, so
       that no port or register is left without a clock.

Divider and shift clocks
~~~~~~~~~~~~~~~~~~~~~~~~

A two-bit counter on ``clk_test`` forms the divider, and it stays at zero
while ``test_mode`` is low. The clock gate ``u_clock.u_shift_gate<g>`` lets
``clk_test`` through while the counter is at ``g``. Shift clock ``g``
therefore carries one high phase of ``clk_test`` out of every four, and the
four shift clocks rise one after another at 2.5 ns spacing. When
``clk_test`` is stopped low, all shift clocks are low too. The generated
clocks are defined at the gate outputs. The divider state leaves the block
on ``scan_phase``, which tells the tester the group that shifts on each edge
of ``clk_test``. Only the divider's two registers are left out of the scan
chains.

Clock muxes and gates
~~~~~~~~~~~~~~~~~~~~~

Each shift group has a clock mux (``u_clock.u_group_mux<g>``,
``mts_clock_mux``). It passes ``clk_shift<g>`` only while ``test_mode`` and
``scan_en`` are both high, and ``clk_core`` at all other times, capture
included. The ring client's mux (``u_clock.u_ring_mux``) passes
``clk_shift0`` under the same condition and ``clk_ring`` otherwise. Because
``scan_en`` may change only with ``clk_core``, ``clk_ring`` and ``clk_test``
held low, a mux never changes its selection while an input is high. The
same rule holds for ``test_mode``, which may change only while
``clk_core``, ``clk_ring`` and ``clk_test`` are stopped low. ``test_mode``
reaches every group mux's select and the divider's hold, so it reaches the
clock pins of the registers by paths that act against each other, and
synthesis warns of a possible pulse. With every clock input low,
both inputs of each mux are low and the shift clock gates are closed, so
no pulse can form. Below the muxes, the clock gates (``mts_clock_gate``) have their test enable tied
to ``scan_en``. Each register bank that holds a window, a buffer or a
pipeline stage is clocked through one.

Resets
~~~~~~

Both reset ports, ``rst_core_n`` and ``rst_ring_n``, are active low and may
change at any time. Each passes through a two-flop synchronizer
(``mts_sync``) in its own domain and is used synchronously. The kit's scan
flop has no asynchronous reset, which is one reason that no register in the
block has one. Only control state is reset. Each synchronized reset is also
synchronized into the other domain.

A core reset alone ends every ray. The slot states, the contexts, the queue
store's count, the completion list, dispatch and the counters clear, the
ready and valid outputs of the functional ports stay low, and hits are
ignored. The memories keep their contents, which are not read for a slot
before its next setup. A ring request that reaches the core during the reset
gets an error response, and the ring client keeps forwarding packets for
other sorters.

A reset of the ring domain alone does not stop the core. The ring client
discards incoming bytes and sends nothing, and a request it was handling is
lost without a response. A register write that had already been passed to
the core is performed. The port-visible results of both resets are listed in
the interface document (Sorter interface, Resets).

Ring handshake
~~~~~~~~~~~~~~

A ring request crosses to ``u_regs`` as a request toggle, and the answer
returns as an acknowledge toggle. Both toggles cross through two-flop
synchronizers, and the request's address and data do not change before its
acknowledge is back. During a reset of either domain, each side takes the
other's toggle as already handled. The core sets its request-seen toggle to
the synchronized request. The ring client sets its acknowledge-seen toggle
to the synchronized acknowledge, raises no new request, and answers any
pending one with an error. Both sides then leave reset in step.

This works only if each side sees the other's reset for long enough. A reset
reaches the other domain after at most about 3.5 ``clk_ring`` cycles (three
for the ``clk_ring`` synchronizer, including the sampling edge, and three
``clk_core`` cycles for the other), and a toggle in flight needs at most
three more ``clk_ring`` cycles. Both resets must therefore stay low for at
least 8 ``clk_ring`` cycles, which covers the 6.5 cycles with margin.

Test
----

The block has full scan. The kit's scan flop has only an inverted output,
and the chains invert. Chain ``k`` of the sixteen runs from ``scan_in[k]``
to ``scan_out[k]`` and is shifted by ``clk_shift<k/4>``, which gives four
chains to each shift clock. A chain never leaves its group.

The chains must meet these balance rules:

- Each group has 25% of the scan flops, within 1%.
- The sixteen chains are within 2% of each other in length.
- No 25 um x 25 um tile holds more of its flops in one group than 40% of
  them or 64, whichever is larger. A tile in a bank row may hold only one or
  two clock-gate domains, and a rule of 40% alone could not be met
  there.

Groups are made of whole clock-gate domains mixed across the die. The
current of each 2.5 ns stagger window is then spread over the whole die and
not drawn from one region. The RTL gives every clock gate and every ungated
register bank a group, as the Units table shows. Once the first global
placement is done, the scan script reassigns whole domains from one group
to another until the rules above are met, and then orders each group's
chains by location. A shift path from one group to another is timed
between two shift clocks 2.5 ns apart, which leaves no hold concern. Inside
a group, hold at FF depends on the chain order and on the skew of the
group's tree.

Shift needs ``test_mode`` and ``scan_en`` high. To enter it, you stop
``clk_core``, ``clk_ring`` and ``clk_test`` low after the capture, raise
``scan_en``, and ``test_mode`` if it is not already high, and then run
``clk_test``. The group whose number ``scan_phase`` shows shifts on the next
rising edge of ``clk_test``. You leave shift the same way, with all clocks
stopped low before ``scan_en`` falls. The project's scan shift simulation
enters shift from capture in this way and shifts a pattern through every
chain, in and out, in full.

Testbench runs
~~~~~~~~~~~~~~

The testbench drives the ports from the interface document alone and judges
only what the ports show. Its model computes every key with the RF24 rules
of the interface and follows each ray from setup to retire. In every run it
checks each dispatched entry's key, handle and order, the hit rules, the
hold of offers, the count and reason of every retire and the latency of
early retires, the dispatch arbitration (Sorter interface, Dispatch), and at
the end every counter and ``STATUS`` through the ring. Twelve runs make up
the list that sign-off and CI run.

================  ========  ===============================================================
Run               Seed      Stimulus
================  ========  ===============================================================
``workload``      1         the sustained workload of Throughput, with its rate figure
``multipass``     2         rays of several passes, equal keys, hits during later passes
``backpressure``  3, 10     random valid and ready on every port, reserved fields scrambled
``lanes``         4         RF24 corner values; step products that round on one low bit;
                            ray origins 56 to 90 and 184 to 220 binades from the
                            subtriangle origins, either one the larger, both signs; exact
                            products taken from a step 15 to 21 binades above them
``errors``        5         dropped setups and beats, second rays, overflow, empty rays,
                            stale hits, slot reuse, first beat right after its setup
``hits``          6, 11     hits in one cycle, timing sweeps, early retires, held offers;
                            seed 11 starts from random initial values
``ring``          7         every register, counters, clear and count enable, forwarding
``core_reset``    8         core resets during traffic and during ring accesses
``ring_reset``    9         ring resets of 8 to 16 ring cycles in the middle of a ring read,
                            during core traffic, two with a stray byte after the release
``arbitration``   12        the ports' ready chance and a set of ports held not ready
                            change every 8 to 60 cycles
================  ========  ===============================================================

The ``arbitration`` run fails unless it loads ports at every pointer value
with every set of contexts (60 pairs) and, for each pointer, fills one, two
and three free ports while another port holds its offer. Which contexts
hold an entry is not visible at the ports, so the bench cannot tell a
context passed over from one that had nothing to offer. It checks the order
of the contexts loaded in each cycle against the pointer that the loads
themselves imply.

Floorplan
---------

The outline is a rectangle with an aspect ratio of 1.4:1, longer from west
to east, which is also the direction of the data. It is sized at 54%
starting utilization, counting standard cells and macros over the core
area, from the netlist of the RTL at its freeze::

   core area   A = (standard cell area + macro area) / 0.54
   core width  = sqrt(1.4 x A), rounded to whole 0.054 um sites
   core height = sqrt(A / 1.4), rounded to whole 0.27 um rows

The cell areas are the LEF areas of the synthesized netlist, as the
floorplan stage reads them. The RTL was frozen again at commit bee3921,
whose synthesis gives 8,476.4 um2 of standard cells and 7,408.1 um2 of
macros::

   A           = (8,476.4 + 7,408.1) / 0.54 = 29,415.7 um2
   core width  = sqrt(1.4 x 29,415.7) = 202.934, or 3,758 sites = 202.932 um
   core height = sqrt(29,415.7 / 1.4) = 144.952, or 537 rows = 144.990 um

The margins stay 3.024 um east and west (56 sites) and 2.16 um north and
south (8 rows), so the die is 208.98 um by 149.31 um (31,203 um2) and the
core 29,423 um2, 53.99% utilized. Release 1.0 and 1.1 had a die of
223.02 um by 159.30 um (35,527 um2), derived in the same way from the first
synthesis, and the new die is 12.2% smaller. The floorplan stage prints the
outline that the netlist it reads would give, but it builds the frozen
figures, so that the abstract keeps its size through any later change of the
logic. The floorplan check fails on a die other than 208.98 um by 149.31 um.

The bank rows set a lower bound on the core height. Two rows of 42 um banks,
their 2 um halos on the corridor side and a corridor of 40 um need 128 um,
which the core's 145 um exceeds with a corridor of 57 um.

Macros and bumps
~~~~~~~~~~~~~~~~

The bumps form one array on a 50 um pitch, with VDD and VSS alternating in
both directions and a VDD bump at the first site. Every 16 um pad must lie on
the die, so the die takes four columns and three rows. The rows are centred,
at y = 24.655, 74.655 and 124.655 um, and pass through both bank rows. The
columns lie at x = 8, 58, 108 and 158 um, which the banks set, as follows.

A bank is 16.72 um wide, and its M4 supply stripes span its whole body. A
bank has a bump of each rail within half a pitch (25 um) only if it lies
between two neighbouring columns, with its centre at most 8.36 um from their
midpoint. The banks therefore stand in back-to-back pairs, each pair centred
between two columns, so that each bank is 8.3 um from one column and 25 um
from the other. Two pairs on neighbouring midpoints make a row 83.44 um wide,
with a channel of 16.56 um between the pairs. With the columns at 8, 58, 108
and 158 um, the pairs lie between the second and third and between the third
and fourth columns, and the bank rows run from x = 66.28 to 149.72 um. That
leaves a west band of 63 um for gather, the lanes and the two ray memories,
and an east band of 54 um for the contexts and dispatch.

.. list-table:: Macros and their nearest bumps
   :header-rows: 1
   :widths: 28 12 22 19 19

   * - Macro
     - Orientation
     - Lower left (um)
     - VDD bump (um)
     - VSS bump (um)
   * - Ray table
     - MY
     - 3.02, 100.32
     - 0.00
     - 21.82
   * - Ray state
     - MY
     - 28.82, 2.16
     - 20.92
     - 20.92
   * - Banks 0 and 3 (north), 4 and 7 (south)
     - R0, MY, MX, R180
     - x 66.28 and 133.00
     - 25.05
     - 8.33
   * - Banks 1 and 2 (north), 5 and 6 (south)
     - MY, R0, R180, MX
     - x 83.00 and 116.28
     - 8.33
     - 25.05

The distances run from a bump's centre to the box that the macro's supply
stripes of that rail span. The stripes stop 0.048 um short of a bank's
edges, so a bank's far bump is 25.05 um away. The ray state, whose centre lay
44 um from its nearest VSS bump in release 1.1, now sits on the south edge
midway between the first two columns, under the first row. The floorplan
check fails if any macro lies further than half a pitch, with 0.1 um for the
stripes' inset, from a bump of either rail.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West band (x 3 to 64 um)
     - Gather along the west edge with the two lanes beside it. The ray
       table sits in the north-west corner under the setup pins and the ray
       state on the south edge next to the lanes. Both are mirrored (MY), so
       that their pins, which lie on one edge, face east toward the lanes.
       A memory turned by 90 degrees would leave its M4 pins off the
       routing tracks, without access points.
   * - Middle band (x 66 to 150 um)
     - Two rows of two back-to-back bank pairs. The north row lies on the
       north core edge, its west banks in R0 and its east banks in MY, and
       the south row on the south edge in MX and R180. The read data pins on
       each bank's pin edge then lie nearest the corridor in both rows. The
       corridor, 57 um between the rows' halos, contains the queue store
       logic, a staging register beside each bank's pin corner, and the
       wiring for writes and reads.
   * - East band (x 152 um to the east edge)
     - The contexts, one above the other from north to south, then dispatch
       and the hit registers along the east edge, with the retire logic in
       the north-east corner.
   * - Southwest corner
     - Clock and reset ports, the test clock divider and shift clock gates,
       the ring client and the scan ports.

Channels, halos and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has 139 signal pins on its pin edge: 64 read data, 64 write data,
8 address, and the write enable, chip enable and clock. The channel between
the two pairs of a row carries the pins of two banks, 278 nets, from the pin
edges to the corridor. Its 16.56 um give 460 M3 and 345 M5 tracks, of which
the M5 power straps take about a fifth, so the pins use about 40% of the
channel's vertical tracks. The outer banks' pins face the west and east
bands. The corridor's 57 um give about 1,480 M2, 1,190 M4 and 890 M6 tracks for
the 512 read data bits that run east to the contexts and the write data,
addresses and enables that fan out from the queue store to the eight banks.

Every macro has a keep-out 2 um wide on each side. The rows in a channel
would then be 12.56 um long, under the 14 um that a tap cell needs, so the
channels hold no cells, and a keep-out over each bank row says so. Every
other row beside a macro has a tap within 30 um. The macros obstruct only M1
to M4. Wires pass over them on M5 to M7, with no repeater above a macro, and
the staging registers give the crossing from a bank to a context a whole
cycle of wire, repeaters and the bank select.

The ring client's 108 flops form one clock domain tied to group 0, which the
scan script cannot move to another group. Left to the placer, they gather
in a single tile near the registers that they talk to, over the tile rule
of the Test section. The floorplan therefore keeps them in a region against
the west core edge in the south-west corner, ten rows on each side of the
boundary between the first two tile rows at y = 25 um (y 22.41 to 27.81 um).
Each row of the region holds 108 / 20 = 6 scan flops, 1.35 um each after the
scan swap, behind the row's tap, so the region is 8.26 um wide (rounded up to whole sites). Neither tile
can then hold more than 10 x 6 = 60 of them, under the rule's 64, and the
region has 120 places for 108 flops. The ring client's other cells are
placed freely.

The scan tiles are 25 um squares counted from the die's lower left corner,
nine columns by six rows over the new die, of which the easternmost column is
8.98 um and the northernmost row 24.31 um. The 11,180 scan flops give the 45
tiles that hold flops about 250 each, so the limit of 40% of a tile's flops
in one group binds wherever a tile holds more than 160 flops, and the
64-flop floor only in the sparse tiles along the edges and macros.

The retire pins lie on the north edge east of the north bank row and its
halo (x 151.72 to 203.98 um), over the retire logic. Over the bank row no
cell could stand beside them, and a retire output would have to cross the
row from a register 45 um away.

========================  ===========================================================
Edge                      Ports
========================  ===========================================================
West                      ``cand_*``, across the centre of the edge
North                     ``setup_*`` in the west half above the ray table, and
                          ``retire_*`` east of the north bank row
East                      ``isect<n>_*`` and ``hit<n>_*`` for n = 0 to 3, the pins of
                          each port next to its context
Southwest corner          ``clk_core``, ``clk_ring``, ``clk_test``, ``rst_core_n``,
                          ``rst_ring_n``, ``ring_*``, ``test_mode``, ``scan_en``,
                          ``scan_in``, ``scan_out``, ``scan_phase``
========================  ===========================================================

Clock tree
----------

The clocks enter at the southwest corner, while most core clock sinks lie
toward the east. Before the tree is built, a chain of large buffers is
placed along a route on M7 with a wider non-default rule. It takes
``clk_core`` and the shift clocks to the four group muxes, which sit at the
centroid of the flops. Each group's tree is then built from its mux. In the
outline of release 1.2 the centroid lies in the corridor, below the channel
between the north bank pairs (about x 108 um, y 72 um), and the trunk runs
north from the clock pins and then east along the corridor, about 160 um in
two buffer stations. The outline of release 1.0 had the muxes east of the
banks at the end of a trunk of about 220 um.

=====================================  ============
Part                                   Budget at SS
=====================================  ============
Trunk from corner to muxes             130 ps
Group mux                              20 ps
Group tree down to the registers       170 ps
Insertion, total                       320 ps
=====================================  ============

The total is 30 ps under the insertion limit of 350 ps. The trunk is the
least certain part and is measured first. The measured insertion is in the
README and the run records. The skew limit of 80 ps applies
across every core register in ``func`` and inside each shift clock's tree in
``shift``. In ``func`` the four group trees are also balanced against each
other.

The macros need 50 ps of input hold. Their clock pins are therefore taken
off the tree while it is built and then joined to the register tree where
their edge arrives about 50 ps before that of the registers driving them, at
SS. At FF the lead falls to about 30 ps, and delay cells make up the
difference. Their share of the cell area is recorded by the runs against the
hold buffer limit.

Power grid
----------

The grid is built from the M1 rails and the kit's standard-cell grid on M2
and M3, M5 and M6 straps across the whole core that meet the macros' M4
supply stripes, M7 straps, and the bump layers M8 and M9. Signals use the
layers up to M7 and never M8 or M9.

One array of bumps at 50 um pitch covers the block, and VDD and VSS bumps
alternate along both rows and columns. The nearest bumps of one rail are
therefore diagonal neighbours, 50 x sqrt(2) = 70.7 um apart, and each rail
has one bump per 5,000 um2 of die. In the IR analysis each rail is
supplied only where its own bumps land on M9. The drop is the tightest
budget of the block.

The first full run drew 85.5 mW in the workload window, about 2.4 W/mm2.
With one 1.6 um strap per rail every 50 um on M8 and M9, each bump's
20 mA crossed about 6 ohm of strap (0.4 ohm a square), and the drop was
4.9% on VDD and 6.1% on VSS. M8 and M9 therefore carry a VSS and VDD pair
of 1.6 um straps every 5.556 um, a ninth of the bump pitch, with 1.0 um
between the straps of a pair. The layers' maximum width is 2 um, and they
have no density rule. A pair is centred on every bump row and column, so
that each 16 um pad lies over three straps of its own rail (two for the pads
of the west column, whose footprint reaches past the core edge), and about 29%
of each layer carries each rail.

A static drop grows in proportion to the current, and so to the power. The
limit of 3% at 1.25 times a mode's power is therefore held as
3% / 1.25 = 2.4% at the mode's own power.

=======  ===============================================  ======================================
Mode     Workload                                         Macro power
=======  ===============================================  ======================================
func     the testbench's sustained workload, in the       2.5 mW per bank, 3 mW ray table,
         500 ns in which all four contexts emit most      1.5 mW ray state
         often (see Throughput)
shift    one stagger window at a time, with its group's   none, the macros are disabled
         shift power averaged over the window's 2.5 ns
=======  ===============================================  ======================================

Timing budgets
--------------

The block registers each data and valid input next to its pin and drives
each output straight from a register. A ready output is a register too, and
the input behind it has a two-entry skid buffer. A ready input goes to the
hold enable of its output register with no register in between. That leaves
1111 - 560 - 30 - 56 = 465 ps for ``isect<n>_ready`` to reach the enables of
its port's output register, up to 97 flops.

The binding one-cycle paths have these budgets, each counted from the
launching edge to setup at the capturing register.

===============================================================  ======
Path                                                             Budget
===============================================================  ======
Bank access to the staging register (218 ps, 240 ps derated)     300 ps
Staging register through the bank select to the context input    600 ps
Hit register to all window and emit buffer entries, through      900 ps
slot match, nearest-hit select, 24-bit compare, invalidation
and insert select
One stage of lane arithmetic                                     900 ps
===============================================================  ======

Each budget fits the 945 ps that the 1111 ps period leaves for logic and
wire, after 30 ps of setup uncertainty, 56 ps of OCV (5% of a full-period
path) and 80 ps of skew (1111 - 30 - 56 - 80 = 945).

Throughput
----------

The west port takes one beat, or two candidates, per cycle. Each context
emits at most one entry per cycle. That is a peak rate, because rays that
need several passes emit more slowly (see Sorting contexts).

In the sustained workload the testbench never lowers ``cand_tvalid`` and
holds all intersector ports ready. 85% of its rays carry 1 to 8 candidates,
and the other 15% carry 9 to 32. One dispatched candidate in four gets a hit
back, 20 cycles after its dispatch. The hit comes on the candidate's port, at
the candidate's key plus 0 to 2^20 in its bit pattern. ``tmax`` is infinite
in 80% of the rays and lies between 0.5 and 1,024 in the others. The keys
follow from random geometry, with random signs and fractions: ray origins of
2^-3 to 2^7 on each axis, inverse directions of 2^-5 to 2^5 (3% of them
zero), subtriangle origins 2^-9 to 2^5 away from the ray origin on each axis,
quantization steps of 2^-10 to 2^-3, ``qmin`` from 0 to 200 and ``qmax`` from
``qmin`` to ``qmin`` + 55. Of the dispatched keys, 16 to 18% are then 0, and
about 90% of the others lie between 2^-4 and 2^8. Every beat but a ray's last
carries two boxes. The testbench queues another ray while it holds fewer
than 16 setups and fewer than 64 beats and a slot may be set up again (Sorter
interface, Ray setup), and it offers a ray's beats once the ray's setup has
transferred. The measured window starts 1,500 cycles after the first ray is
queued and lasts 10,000 cycles, and the run fails if ``cand_tvalid`` is low
in any of its cycles. The run reports ``FIGURE
beats_per_kcycle N``, the number of beats taken per 1,000 cycles in its
measured window, and N must be at least 950. The same run gives the activity
for the power and drop analysis of ``func``.

The run also reports how often all four contexts emit in that window. A
context counts as emitting in a cycle when one of its entries transfers on
a dispatch port, which with every port ready is the cycle after its emit
buffer gives the entry up. ``FIGURE all_four_emit_permille`` is the share
of window cycles in which all four emit. The 500 ns stretch (450 cycles)
with the most such cycles is reported by its first and last edge
(``all_four_busiest_start_ns``, ``all_four_busiest_end_ns``) and its share
(``all_four_busiest_permille``), and the longest unbroken run of them by
``all_four_longest_cycles`` and its edges.

All four contexts emit in the same cycle only in short bursts, because
each context spends part of every ray reading the queue. With seed 1 they
do so in 2.6% of the window's cycles, in 5.7% of the busiest 500 ns (5,280
to 5,778 ns) and for at most 6 cycles in a row. The power and drop analysis
of ``func`` takes that busiest stretch. In release 1.0 it drew 85.57 mW in
sign-off's power check against 85.47 mW over the whole window (run record
"Power window and static drop"), in release 1.1 81.06 mW, and in release
1.2, in the smaller outline, 80.91 mW (run record "Sign-off").

Sizing
------

``WINDOW_DEPTH`` sets most of the block's size, since every window and emit
buffer entry carries its own compare. It may be 6 to 10 and is planned at 8.
The first synthesis ran at depths 6, 8 and 10 and gave 68,795, 76,088 and
83,034 cells, all well above the 50,000 of the plan's estimate, because the
lanes and contexts came out about 1.7 times their estimates. Depth 6 comes
nearest 50,000 cells, but in the testbench's workload it sustains only 902
to 917 beats per 1,000 cycles over seeds 1 to 4. Depth 7 reaches 961 to 970
and depth 8 1,000 with the same seeds, but at depths 6 and 7 every slot
becomes busy and the testbench has to hold ``cand_tvalid`` low. The block
therefore uses depth 8, the smallest depth that sustains the stated rate.
The run records give the cell counts. The workload figures come from the
``workload`` run of the release 1.5 sources with ``WINDOW_DEPTH`` set in a
copy.

Release 1.1 keeps depth 8 and recovers area where the breakdown of the 1.0
netlist showed work done twice or bits that cannot change a result. Each
held entry compares once against its part's nearest matching hit instead
of against all four hits. Keys and distances keep only the bits that can
decide a compare. The terms of a beat that do not depend on its box are
computed once for both lanes. Synthesis then gives 60,290 standard cells
and 11,182 flip-flops, against 76,536 and 12,801 for release 1.0, with the same
behaviour at every port in every cycle (run record "Area recovery").

Functional ECO: dispatch stall counter
--------------------------------------

Release 1.3 adds one event counter, ``DISPATCH_STALLS`` at 0x1E, and reads
``ID`` as 0x4D545302. It is built as a functional ECO on the routed database
of release 1.2, whose RTL, model, testbench and scripts stay as they are, so
that ``make`` still builds release 1.2 byte for byte. The stages below run
with ``make`` at commit 84bb092, and the repair release keeps the patches
but not the stages (section Repair release). The interface document
(Sorter interface, Registers) gives the counter's behaviour and latency.

The stall condition of each port (``isect<n>_valid`` high and
``isect<n>_ready`` low) is registered at the east edge in
``u_dispatch.ev_stalls``, beside the port registers, because ready arrives
late in the cycle. The register block registers it again in
``u_regs.stalls_q``, as it does every event, and adds the count of stalled
ports to ``u_regs.dispatch_stalls_q`` behind a clock gate of its own
(``u_regs.u_stall_gate``). The read select of release 1.2 is kept, and a new
select in front of the read data register ``u_regs.ack_rdata`` returns the
counter at 0x1E and the new identifier at 0x00.

Patches
~~~~~~~

The change stands in ``eco/dispatch_stalls``. ``make`` applies the patches
to a copy of the sources under ``build/eco1/src`` and never to ``rtl/``,
``model/`` or ``tb/``.

=====================  ==================================================================
File                   Contents
=====================  ==================================================================
``rtl.patch``          the stall registers, the counter and its gate, the new read select
``model.patch``        the reference model's prediction of the counter and the identifier
``tb.patch``           checks of ``DISPATCH_STALLS`` and ``ID`` in every run that reads
                       the counters, and the directed tests of the counter
``design.json``        the design description of the patched copy, with the new tests
``eco.txt``            the ECO's cut points and clock joins
``start.sha256``       checksums of release 1.2's netlist, DEF and GDS
``release.sha256``     checksums of release 1.3's synthesized and final netlists, DEF and GDS,
                       written by ``sha256sum`` after the release run; its build and a
                       second one gave the same files
=====================  ==================================================================

The RTL patch keeps release 1.2's next read data as a net of its own
(``base_ack_data``). It is the cut point at which the new select joins the
routed design.

Build
~~~~~

``make eco1`` builds release 1.2's routed database as before, synthesizes
the patched RTL with the same script, and runs the ECO as stages on that
database. Each stage saves a database under ``build/eco1``.

==========  ========================================================================================
Stage       Work
==========  ========================================================================================
``synth``   synthesis of the patched copy, the netlist that the equivalence check holds the ECO to
``delta``   the logic delta (``flow/eco_delta.py``): the fan-in cones of the new registers and of
            the start registers whose next state reads one, copied from the patched synthesis up to
            start registers, ports and the cut points
``add``     the delta's cells and nets, new flops as scan flops, the read data register's inputs
            moved to the new select
``place``   the new cells at the mean place of their neighbours, legalized with every start cell
            locked and the fill taken out
``clock``   the clock joins and the counter's gate with its clock buffer
``scan``    the new flops stitched into their groups' chains, and those groups cut again
``route``   the start's fill back where no new cell landed, incremental global and detailed routing
            of the touched nets
``repair``  rounds of timing repair on sign-off's extraction, until sign-off's timing passes
``final``   the final database, DEF, netlist and GDS (``build/eco1/final``)
==========  ========================================================================================

The delta is not typed by hand. A register of the patched netlist that the
start lacks is new, and a start register whose next state reads a new
register has changed. Their cones are copied cell for cell, under new names
for the logic and the synthesized names for the registers, so that the
equivalence check pairs them. The repair rounds may size and rebuild only
the ECO's own cells and add buffers beside them. Every cell of release 1.2
is locked, and a repair round fails if one moves.

Clocks and scan
~~~~~~~~~~~~~~~

A flop's shift group is the group tree that clocks it, so each new clock
domain's group is chosen before its clock is joined. The stall flops in
dispatch take the group of the port registers, and the register block's
stall flops that of the other event registers, both group 0. Each set joins
the ungated leaf net of that group whose buffer lies nearest to it, which
keeps the new clock wire and its slew short.
The counter's gate goes on the group with the fewest flops, group 2 with
2,786 flops in release 1.2. Its tap is the group's clock net, within 60 um
of the gate, that brings the counter's flops nearest the mean arrival of
the group's flops at SS, and a ``BUFx6f`` clock buffer behind the gate
drives the 32 flops. The gate's test enable joins the buffered scan enable
net of the nearest clock gate of release 1.2, since synthesis ties it to the
``scan_en`` port directly.

Each new flop is a scan flop in its own group's chains. Each clock domain is
inserted as a run where it adds the least wire, and each group that gained
flops is cut again into four chains that differ by one flop at most. Only
the links beside the new flops and at the chain boundaries change, and the
hold buffers of a moved link stay with its sink. The chain list is
``build/eco1/scan/scan_chains.txt``, and the chain description of the views
is traced from the ECO's layout.

Timing repair
~~~~~~~~~~~~~

The router's extraction of release 1.2 read the worst ``shift`` hold link
about 29 ps kinder than sign-off, so the ECO is repaired on sign-off's own
extraction. Each round runs the sign-off command's parasitics, slack and
electrical checks on the layout before it. If the slack or electrical check
fails, the round reads sign-off's SPEF files at SS and FF, repairs hold in
``shift``, then slew and load, then setup and hold in ``func`` with a hold
margin of 2 ps, legalizes the new cells, puts the fill back and routes the
touched nets again. The first layout whose sign-off timing and electrical
checks pass becomes the final one.

Sign-off
~~~~~~~~

The ECO has a configuration of its own, ``signoff/mts_sorter_eco1.toml``
(level ``mts_sorter_eco1``). It includes the same locked limits as release
1.2, checks the patched RTL, model and testbench, and times and checks the
ECO's layout in both modes. Its ``[frozen]`` table holds the ports, pins,
pin order, outline, every start cell's place and the clock tree to release
1.2's routed DEF, with the counter's gate, its buffer, its flops and the
stall flops listed as additions. Its goals are no start cell moved or
removed, at most twice the synthesized delta in added cells, and the count
of rerouted nets. ``make signoff`` checks that release 1.2's netlist, DEF
and GDS and release 1.3's netlists, DEF and GDS are rebuilt byte for byte,
runs the sign-off command on both levels, then every own check on the ECO's
layout, and writes the hand-off views of the ECO'd block, whose LEF must
equal release 1.2's.

Tape-out base: spare cells and hold at minimum RC
-------------------------------------------------

Release 1.4 prepares release 1.3's routed database for tape-out. Its
stages run with ``make`` at commit 84bb092, and the repair release runs
their scripts, renamed ``flow/spare_*.tcl``, on its own layout (section
Repair release). It adds
spare cells, so that a later fix can be made in the metal and via layers
alone, and repairs hold against wires faster than the SS RC rules give. It
changes no function. The sources, the testbench, the synthesis and ``ID``
(0x4D545302) are release 1.3's, and the configuration
``signoff/mts_sorter_eco2.toml`` (level ``mts_sorter_eco2``) holds the
layout to release 1.3's patched synthesis by the equivalence check.

``make eco2`` first checks release 1.3's netlists, DEF and GDS against
``eco/dispatch_stalls/release.sha256`` and then runs these stages on its
final database, each saving a database under ``build/eco2``.

==========  ========================================================================================
Stage       Work
==========  ========================================================================================
``spares``  the spare clusters in free sites with every start cell locked, their tie nets, the fill
            back where no spare landed (``flow/eco2_spares.tcl``)
``scan``    the spare flops' clock joins, scan enables and chain links, and the chains cut again
            (``flow/eco2_scan.tcl``)
``route``   incremental global and detailed routing of the touched nets (``flow/eco2_route.tcl``)
``repair``  rounds of hold and timing repair on sign-off's extraction and on its FF wires scaled to
            80%, until both pass (``flow/eco2_repair.tcl``)
``final``   fill in any gap left, the final checks of wiring and placement, the database, DEF,
            netlist and GDS (``build/eco2/final``), then ``make min-rc-hold``
==========  ========================================================================================

Spare cells
~~~~~~~~~~~

The spares lie in clusters on a grid over the standard-cell area. The core
is 202.93 by 144.99 um, and the macros take 7,408 um2 of it, which leaves
22,015 um2 for standard cells. The floorplan's keep-outs (the macro halos and
the channels between bank pairs) leave 19,664 um2 of it placeable. The grid
pitch is the one nearest 20 um that divides the core evenly, 10 by 7 tiles
of 20.29 by 20.71 um. A tile gets a cluster at the middle of its placeable
part when at least a quarter of it is placeable, which gives 52 clusters,
and the 18 other tiles lie under macros and their neighbours' clusters cover
them. Extra clusters go where late changes are likeliest: one at the middle
of each context's cells, and four among the register block's cells, cut
along its longer side. A control bit with its write, hold and read-back
needs about a dozen gates, so the register block gets at least three, and
a fourth makes the count a multiple of four, so that each shift group gains
the same number of spare flops.

Each of the 60 clusters holds the cells below, all LVT. Every input is tied
low through the cluster's tie cell, never to a rail, and the outputs stay
open, except the flop's, which is a chain link. Names follow
``spare_<cluster>_<kind><n>`` (``spare_12_nand1``), so that a later ECO
finds them by query.

=========  =================  ===========  ========
Kind       Cell               Per cluster  In all
=========  =================  ===========  ========
``inv``    ``INVx1``          2            120
``nand``   ``NAND2x1``        2            120
``nor``    ``NOR2x1``         2            120
``aoi``    ``AOI22x1``        1            60
``oai``    ``OAI22x1``        1            60
``and``    ``AND2x2``         1            60
``or``     ``OR2x2``          1            60
``xor``    ``XOR2x1``         1            60
``buf``    ``BUFx2``          1            60
``flop``   ``SDFHx1``         1            60
``tie``    ``TIELOx1``        1            60
=========  =================  ===========  ========

``BUFx2`` is the buffer that hold repair uses, and ``SDFHx1`` is the
design's own scan flop. The spares are legalized into free sites with every
start cell locked, and fill is taken out only where a spare lands (846
fillers). Every cell of a cluster lies within 7.8 um of its centre, and the
farthest logic cell lies 14.8 um from its nearest cluster.
``doc/images/spares.png`` shows the spares over the final layout.

Spare flops
~~~~~~~~~~~

Each spare flop's clock joins the nearest ungated leaf of one group's tree.
The groups take the spare flops in turn, each the free one nearest to one
of its leaves, so that each gains 15, and flops of two groups then swap
while that shortens their clock wires. The farthest spare flop lies 27.8 um
from the nearest flop of its leaf. D is tied low, and the scan enable joins
the net of the nearest scan flop. Each spare flop goes into its group's
flops where it adds the least wire, and each group is cut again into four
chains that differ by one flop at most, as in release 1.3. The chain list is
``build/eco2/scan/scan_chains.txt``. The chain description of the views
gives each flop's capture, and every spare flop captures 0.

Hold at minimum RC
~~~~~~~~~~~~~~~~~~

The kit's extraction rules have one corner, so sign-off times FF hold with
the SS wires. The project's estimate of minimum-RC wires times hold at FF
on sign-off's FF extraction with every resistance and capacitance scaled to
80%. On release 1.3 it read -1.9 ps in ``shift``, and the estimate reads up
to 0.4 ps kinder than sign-off at a scale of 1.0. Each repair round therefore
runs the sign-off command's parasitics, slack and electrical checks on the
layout before it and times both modes on the scaled extraction. Unless
sign-off's checks pass and the scaled hold is at least 0.5 ps in both modes,
the round reads sign-off's SS and FF extraction and the scaled one as three
corners, repairs hold in ``shift``, then slew and load, setup and hold in
``func``, with a hold margin of 4 ps at every corner, and routes again. The
margin keeps the new links near release 1.3's worst FF hold (3.3 ps in
``shift``). Every cell of release 1.3 and every spare is locked and kept as
it is, so repair only adds cells. ``make min-rc-hold`` times the final
layout once more and fails below 0 ps in either mode.

Sign-off
~~~~~~~~

``[frozen]`` holds ports, pins, pin order, outline, every start cell's place
and the clock tree to release 1.3's final DEF, with the spare flops listed
because they join the clock tree. ``logic`` is not kept, because stitching
the spare flops moves the scan inputs of start flops, and equivalence holds
the function. The goals are no start cell moved or removed, at most 1,040
cells added (the 840 spares and 200 for repair), and the count of rerouted
nets. Sign-off's cell counts leave out fill and tap cells, so the fillers
taken out under the spares and the new fillers do not count as removed or
added cells. ``make signoff`` rebuilds and signs off release 1.2 and release
1.3 byte for byte and the spare cell ECO, runs every own check on the spare
cell ECO's layout, and writes its hand-off views, whose LEF must equal
release 1.2's. ``eco/spare_cells/release.sha256`` holds the SHA-256 sums
of release 1.4's final netlist, DEF and GDS, which ``make signoff`` and
``make eco3`` check.

Metal-only ECO: abort disable
-----------------------------

Release 1.5 adds bit 2 of ``CONTROL``, ``abort_disable``, and reads ``ID``
as 0x4D545303. It is made as a fix after tape-out would be made: in metal
and via layers alone, on release 1.4's routed database, with the spare
cells that release 1.4 placed. Its stages run with ``make`` at commit
84bb092, and the repair release keeps its patches but not its gate table
(section Repair release). Every cell keeps its type and place, and the
fill stays as it is. The interface document (Sorter interface, Registers)
gives the bit's behaviour and the edge from which a write takes effect.

The bit is 0 after a core reset, and a ring reset alone leaves it. While it
is 1, a hit never ends a ray early. The hit still removes every window and
emit buffer entry beyond it and filters later inserts, so the beyond-hit
rule holds unchanged, and the ray sorts to its end and retires as
``exhausted`` (or ``overflowed``). Because the bit resets to 0, ``CONTROL``
still reads 1 after a reset, and software of releases 1.3 and 1.4, which
writes bit 2 as 0, keeps the abort on.

Patches
~~~~~~~

The change stands in ``eco/abort_disable``. ``make`` applies its patches to
a copy of the sources under ``build/eco3/src``, after those of
``eco/dispatch_stalls``, and never to ``rtl/``, ``model/`` or ``tb/``.

=====================  ==================================================================
File                   Contents
=====================  ==================================================================
``rtl.patch``          ``u_regs.abort_disable_q`` with its write and read-back, the new
                       ``ID``, and the gate of ``threshold_valid`` in each context
``model.patch``        the reference model's bit, its reset and the suppressed abort
``tb.patch``           the bench's checks of ``CONTROL`` and ``ID`` and the directed cases
``gates.txt``          the gate patch on release 1.4's netlist
``design.json``        the design description of the patched sources
=====================  ==================================================================

In each context, ``hit_below_threshold`` takes ``threshold_valid &
~abort_disable``. The bit gates the loads of ``threshold_valid`` inside the
abort cone and never the compare's result, so it adds no delay to the
one-cycle compare, insert and abort path. The next state of
``threshold_valid`` keeps the ungated value, so a ray whose hit below the
threshold was sampled while the bit was 1 still aborts once the bit is
cleared.

Gate patch
~~~~~~~~~~

A resynthesized cone would add cells, so the logic change is written by
hand as gates on named nets and pins of release 1.4's netlist, in
``eco/abort_disable/gates.txt``. Each row gives a gate's spare kind and the
nets on its inputs, and each cut row moves one pin of a release 1.4 cell
onto a gate's output.

==========================  ======  ============================================================
Gate                        Kind    Function
==========================  ======  ============================================================
``abort_disable``           flop    the register, on the ungated leaf of ``count_enable_q``
``write_select``            AOI22   ``req_wdata[2]`` on a write of ``CONTROL``, else the bit
``abort_disable_next``      AND2    0 during a core reset
``control_address``         NAND2   ``req_addr`` is not 0x02
``control_bit``             NOR2    ``req_addr`` is 0x02 and the bit is 1
``control_read``            AND2    and the request is a read
``read_bit2``               OR2     joins release 1.3's base read data of bit 2
``id_select``               AND2    a read of address 0x00
``read_bit0``               OR2     sets ``ID`` bit 0 in the read data
``abort_gate0`` to ``3``    OR2,    ``threshold_valid`` and not ``abort_disable``, one in each
                            NOR2    context on its one load in the abort cone
``abort_disable_true``      INV     the bit from the flop's QN output
``abort_disable_west``,     BUF     the wire from the register block to the contexts, about
``_east``, ``_south``,              150 um, buffered at the row of clusters north of the south
``_north``                          banks
==========================  ======  ============================================================

Synthesis made one ``threshold_valid`` register in each context, with one
load in the abort cone beside its own next state and its scan link. The
cut moves that load onto the gate and leaves the other two on the ungated
value. The spare flops have a QN output only, so the register's QN net
carries the inverted bit, and the read-back and the context gates take
their polarity from it.

``make eco3`` first checks release 1.4's netlist, DEF and GDS against
``eco/spare_cells/release.sha256`` and then runs these stages on its final
database, each saving a database under ``build/eco3``.

==========  ========================================================================================
Stage       Work
==========  ========================================================================================
``patch``   each gate of the table on the nearest free spare of its kind, the spare's inputs taken
            off its cluster's tie, and the cut pins moved (``flow/eco3_patch.tcl``)
``route``   incremental global and detailed routing of the touched nets on M2 to M7
            (``flow/eco3_route.tcl``)
``final``   sign-off's parasitics, slack and electrical checks on the routed layout, which must
            pass, then the database, DEF, netlist and GDS (``build/eco3/final``) and
            ``make min-rc-hold``
==========  ========================================================================================

A gate is placed on the free spare nearest to the cells that it joins, or
to the place that its row gives. The flop takes only a spare whose clock
tree has a group clock mux at its root, so that it runs on the core clock
without a clock gate. A timing miss would be mended in the table with
spare buffers and inverter pairs, since the ECO adds no cell.

Sign-off
~~~~~~~~

``signoff/mts_sorter_eco3.toml`` (level ``mts_sorter_eco3``) holds the
layout to the synthesis of the sources with both patches by the
equivalence check. ``[frozen]`` keeps ports, pins, pin order, outline,
placement, base layers and the clock tree of release 1.4's final DEF, with
the power grid's M8 and M9 and the vias between them. The goals are no cell
added, removed, moved or resized, and the count of rerouted nets. The
register keeps its spare name, because a change in metal cannot rename a
cell, so the qualified crossing of the ring request names
``spare_53_flop0`` among its destinations.

Repair release: retire, abort, entry distance, hits and assertions
------------------------------------------------------------------

The repair release mends six faults of release 1.5's logic and keeps its
function otherwise, ``ID`` included. A ray's retire waits until every
entry of the ray that was offered on a dispatch port has transferred. An
abort that is certain does not lapse while its context's retire register
holds an earlier retire. Every range rule of the entry distance moves its
result in its step's rounding direction, so a key stays a lower bound at the
ends of the RF24 range. A ray that has finished sorting and waits for its
retire takes no hit, which counts in ``HITS_IGNORED``. The assertions of the
contexts and the ring client are held off from the first clock edge with
``scan_en`` high until the domain's reset has acted, since shift leaves
every register, the reset synchronizers included, in an arbitrary state.
The interface document gives the rules (Sorter interface, Ray retire, Hit
return, Abort disable, Number formats and Entry distance), and the Scan
test guide gives the return from shift.

Patches
~~~~~~~

The change stands in ``eco/fault_repair``. ``make`` applies its patches to
a copy of the sources under ``build/eco4/src``, after those of
``eco/dispatch_stalls`` and ``eco/abort_disable``, and never to ``rtl/``,
``model/`` or ``tb/``.

=======================  ==================================================================
File                     Change
=======================  ==================================================================
``mts_ray_ctrl.sv``      each context's retire is passed over while a port output register
                         holds an entry with its slot and epoch
``mts_sorter.sv``        the port registers' valid, slot and epoch to the retire logic, and
                         ``scan_en`` to the ring client
``mts_context.sv``       an abort with the retire register busy moves the ray to the emit
                         part, which writes the aborted retire once the register is free;
                         the window matches hits only while it reads, holds entries or has
                         evicted in the pass, and the emit part only while its buffer holds
                         entries; the assertions are held off from shift until the core
                         reset has acted
``mts_rf_round.sv``      a tiny result rounded away from zero becomes ``2^-126`` with its
                         sign, and a result past ``MAX`` rounded away from zero is flagged
``mts_rf_int_mul.sv``    no range limit on ``B``, whose product the rounding unit judges
``mts_slab_align.sv``,   a negative tiny product becomes ``-2^-126`` in a frame held at
``mts_slab_add.sv``      exponent 0, and a flagged axis never gives a positive sum
``mts_slope.sv``,        the flag of a difference past ``MAX``, carried to the lanes' stage 4
``mts_lane.sv``
``mts_ring_client.sv``   the assertion is held off from shift until the ring reset has acted
=======================  ==================================================================

The compare of the retire with the port registers reads registers only, so
the retire logic adds no path from ``isect<n>_ready``. The flag of a
difference past ``MAX`` adds two flops to each axis of the slope stage, and
the emit part of each context one flop for the reason ``aborted``. The hit
match of the window adds two terms, ``window_any`` and ``evicted``, which
are both there already. The flag that holds the assertions off after shift
loads nothing but the assertions, so synthesis removes it.

The model patch follows each change: a hit that comes after every entry of
its ray has transferred counts as ignored. The bench patch adds the directed
cases ``retire_wait``, ``abort_wait`` and ``finished_hits`` to both
``hits`` runs, ``ranges`` to the ``lanes`` run and ``shift_entry`` to the
``core_reset`` run. ``shift_entry`` returns from shift with the design's
assertions on, and starts the clocks with both resets applied at the same
moment or up to 40 core cycles later. After 16 random entries it sweeps 30
directed ones: five rays of four entries in fixed slots with every port
ready, stopped 10 to 39 cycles after they are sent and shifted two rounds.
Every run also checks each key
against the exact entry distance, computed with integers only, and every
retire against the entries still offered. Each case also runs alone under
its own name (``tb/run_bench.sh NAME``).

Layout
~~~~~~

The entry distance mend changes the rounding of nine rounding units and six
slab sums, far more logic than the spare cells of release 1.4 can carry, so
the repair release is a new layout of the patched sources and not an ECO.
Its outline, macros, bumps and grid are release 1.2's, from the same
scripts, and its pins are taken from release 1.2's DEF (``PIN_SOURCE``,
written by ``flow/pins_from_def.py``), because the pin placer would place
them elsewhere for the new netlist.

==================  ========================================================================================
Stage               Work
==================  ========================================================================================
``src``             the patched copy of the sources
``run``             every stage of release 1.2, synthesis to the ``eco`` stage and its GDS, in a tree
                    under ``build/eco4/tree`` whose sources are the patched copy and whose build folder is
                    ``build/eco4/run``, so that the scripts read and write the same paths
``spares``          60 spare clusters as in release 1.4 (``flow/spare_clusters.tcl``)
``scan``            the spare flops clocked and stitched into their groups' chains
                    (``flow/spare_scan.tcl``); a cut that would end a chain on a synchronizer's first
                    stage moves back by one flop, and a lone inverter that repair left on a link is
                    taken out, since a chain of QN flops must invert once per flop
``route``           incremental routing of the touched nets (``flow/spare_route.tcl``)
``repair``          rounds of timing repair on sign-off's extraction and on its FF wires at 80%, as in
                    release 1.4 (``flow/spare_repair.tcl``); an end that hold repair finds no room for
                    gets a buffer beside its driver, and start cells may be sized down for room
``final``           the final database, DEF, netlist and GDS (``build/eco4/final``), then
                    ``make min-rc-hold``
==================  ========================================================================================

``make repair`` builds these stages, and ``FINAL`` in the Makefile names
``build/eco4/final`` for the own checks and the views. Releases 1.3, 1.4
and 1.5 were ECOs on routed databases (the three sections above). Their
stages, gate tables and scripts stay in the tree, but ``make`` no longer
runs them, and ``make`` at commit 84bb092 builds releases 1.2 to 1.5 byte
for byte.

Sign-off
~~~~~~~~

``signoff/mts_sorter_eco4.toml`` (level ``mts_sorter_eco4``) holds the
layout to the synthesis of the patched sources by the equivalence check.
``[frozen]`` keeps the ports, pins, pin order and outline of release 1.2's
DEF, so that the block's abstract does not change for the chip.
``abort_disable`` is a register of its own again,
``u_regs.abort_disable_q``, which the qualified crossing of the ring
request names. Four ``[[fault]]`` entries each take one mend out of the RTL
patch (``tests/faults``), and the bench must fail on each.
