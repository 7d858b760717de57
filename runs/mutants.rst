Mutants
=======

Release 1.1.1
-------------

Release 1.1.1 is the RTL and layout of release 1.1 (RTL frozen at commit
bee3921) with a stronger bench. Sign-off's function checks were run on the
new bench with the build of release 1.1 (``signoff run
signoff/mts_sorter.toml --only lock,design,bench,gatesim,coverage,mutants
-j 8``, on the working tree of commit 98f587f). All six passed:

==========  ===================================================================
Check       Result
==========  ===================================================================
bench       all 12 runs pass, 79 s including the build
gatesim     all 12 runs pass on the synthesis netlist and on the final netlist,
            from three random starts and from all ones (24 of 24), 395 s
coverage    100% of 1,029 lines and of 360 branches
mutants     26 of 30 caught over all modules (bar 26), 20 of 20 in control
            logic (bar 14); 14 and 24 set aside by the tool's rule; 478 s
==========  ===================================================================

The draw is the same as for release 1.1, because it follows the RTL's text
and the RTL did not change. Of the 30 over all modules, ``lanes`` (seed 4)
caught 24, ``arbitration`` one (28, a context's abort stuck at 1) and the
random-start ``hits`` run one (31); of the 20 in control logic, ``lanes``
caught 15, ``core_reset`` three, ``errors`` one and the random-start
``hits`` run one, as the first run that failed for each. Survivor 19 of release 1.1 is now caught by
``lanes`` (seed 4). Survivors 3 and 15 change no output under any input:
the argument for each is below, and for 15 a proof. Survivors 25 and 30
change only the work done, as for release 1.0, and nothing at the ports
shows it. In Verilator the twelve runs take 4 to 6 s together on the RTL
(``tb/run_bench.sh``), against sign-off's budget of 40 s.

Changes against the bench of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of release 1.0 (commit 03d3298) is the starting point. No check,
assertion, run or plusarg was taken out or changed, no model prediction was
changed, and the ``workload`` run draws the same stimulus, so its figures
(rate, power window, cycles) are the recorded ones. The changes are:

1. A dispatch arbitration check in every run. At each edge the bench takes
   the ports that were free at the last edge (no offer, or an offer that
   transferred) and checks what was loaded into them against the rule that
   the interface now states (Sorter interface, Dispatch): free ports
   loaded lowest first, each with an entry of a different context, in
   round-robin order starting after the context loaded last. The bench
   keeps its own pointer from the loads it sees. Every run reports how many
   loading cycles it checked and which pointer and context-set pairs it
   reached.
2. A twelfth run, ``arbitration`` (seed 12). 700 random rays with hits,
   while every 8 to 60 cycles the ports' ready chance (15% to 100%) and a
   random set of ports held not ready change. The run fails unless it
   reaches all 60 pairs of pointer value and set of contexts loaded in one
   cycle, and, for each pointer value, loads that fill one, two and three
   free ports while another port holds its offer (12 pairs). It reached
   60 and 12 in 2,413 checked loading cycles. A set loaded in one cycle is
   the set of contexts that held an entry only when a free port stayed
   empty or all four ports were loaded. A scratch copy of the bench that
   counted only those cycles found all 60 pairs in this run as well; the
   bench itself does not require that count.
3. 96 more rays at the end of ``lanes``. 64 have their origin far from
   their subtriangle origins on one axis: the exponents of ``o`` and ``s``
   differ by 56 to 90 or by 184 to 220, the origin's or the subtriangle's
   being the larger, with both signs of each and exponents up to 255. The
   inverse puts the product ``A`` near the range of keys, and each beat's
   scale puts ``C = q x B`` up to 40 binades below ``A``, so that the slab
   of that axis decides the key. The other 32 take an exact product ``A =
   -o x inv`` (``s = 0``, significands 1, 1.25, 1.5 or 1.75) from a step
   ``C`` 15 to 21 binades above it, with a power-of-two ``q`` in 70% of
   beats. The model checks every key.
4. ``tb/tests.list`` and the bench list of ``design.json`` gain the run.

Survivors, applied by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/survivors/run.sh`` applies each survivor to a copy of ``rtl/``
under ``build/survivors/`` (``tests/survivors/apply.py``, with a parameter
that switches the change on in the one instance that the draw names) and
runs all twelve runs on it. It also proves the claim for survivor 15
below. Its summary, on the bench of this release:

===  =======================================  ==============================================
No.  Change                                   Runs that fail
===  =======================================  ==============================================
3    bit 1 of ``d - pointer`` stuck at 0 in   none
     the rank of context 3 against context 1
15   the product's sticky bit set at a        none; proved not to change a slab entry
     shift of 17 or more, ``u_lane1`` z axis
19   bit 6 of the alignment distance of       ``lanes`` (seed 4)
     ``s - o`` cleared, ``u_slope`` x axis
25   the ray table enabled in every cycle     none
30   entries removed by a hit not marked      none
     done in context 2
===  =======================================  ==============================================

With survivor 19 applied, ``lanes`` fails on the far-origin rays, for
example::

   [2693] BENCH ERROR port 0 slot 32 index 2: key 40f9e700 handle d0265e, expected key 40f3eb00 handle d0265e
   [2695] BENCH ERROR port 1 slot 32 index 0: key 41158a00 handle a140fc, expected key 40f01400 handle a140fc

Survivor 3 (dispatch rank)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant clears bit 1 of ``(1 - pointer) mod 4`` where context 3's rank
counts context 1. The other side of that compare is ``(3 - pointer) mod
4``, which is always the first plus 2 modulo 4. For each pointer value:

=======  ==================  ==================  ============  =============
Pointer  ``(1 - p) mod 4``   ``(3 - p) mod 4``   RTL compare   Mutant
=======  ==================  ==================  ============  =============
0        1                   3                   1 < 3 true    1 < 3 true
1        0                   2                   0 < 2 true    0 < 2 true
2        3                   1                   3 < 1 false   1 < 1 false
3        2                   0                   2 < 0 false   0 < 0 false
=======  ==================  ==================  ============  =============

Where bit 1 is set, clearing it gives exactly the other side, and ``x <
x`` is false like ``x + 2 < x`` modulo 4 there. The rank, and so every
output, is the same in every state. This is the case of survivor 4 of
release 1.0 in another instance. The arbitration rule is now stated and
checked in every run, but no input can make this mutant show.

Survivor 15 (lane sticky bit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a shift of 17 or more the addend ``C`` leads, so the frame holds its
significand in bits 21:6 with bits 5:0 clear, and the aligned product
keeps at most bits 4:0. The mutant can only add 1 at bit 0 of the
product's term, where the RTL had it clear. A positive sum then differs
only below bit 6, and a negative product's difference ``C - A`` only in
bits 5:0 below a borrow that both take, so the bits that the slab round
keeps (21:6, or 20:5 when the difference falls a binade) are the same.
The round is toward minus infinity on a positive value, which drops the
rest. A flushed product gives 0 or 1 at bit 0 on a sum that is negative
or below the smallest RF24 value either way.

``tests/survivors/lane_sticky.sv`` holds one slab path of the lane: stage
3's alignment, stage 4's sum and stage 5's round, with the mutant's sum where
``SURVIVOR_15`` is defined. ``make survivors`` proves with the equivalence
checker that the mutant copy's rounded slab entry equals that of the
unchanged RTL for every exponent, addend and product. The wrapper turns a
product with bits 31 and 30 both clear into the same product with bit 30
set, since every product of two RF24 significands has one of them set, so
the check covers exactly the products that the lane can see. The proof
passed in about 4 s. Seen failing once on a bad input: with that mapping
taken out, it fails on a product of 0 with the zero flag low, which no
multiply can give. An earlier form of the proof, a miter of two copies of
the mutant RTL solved by Yosys's SAT solver, gave the same results and was
replaced, because the named equivalence checker serves this step and
compares against the unchanged RTL.

The bench's edge rays are the directed case: exact products with clear low
bits below a power-of-two step. They pass with and without the mutant.

Survivors 25 and 30
~~~~~~~~~~~~~~~~~~~

They are survivors 24 and 30 of release 1.0, described below. Survivor 25
reads the ray table in every cycle, and only the macro's pins and its
power show it. Survivor 30 makes context 2 read removed entries again in a
later pass, which makes some passes a few cycles longer while bank
sharing varies the pass time by more. The bench has no allowed way to see
either, and the specification states both rules (one ray table read per
first beat, a removed entry is never read again).

Release 1.1
-----------

Sign-off's mutant check was run on the RTL of commit bee3921, the area
recovery, with the bench of release 1.0, which is locked for this release
(``signoff run signoff/mts_sorter.toml --only
lock,design,bench,coverage,mutants -j 4``). It caught 25 of 30 mutants
over all modules, against a bar of 26, and 20 of 20 in control logic. Two
more (14 and 24) were set aside by the tool as changing only scan mode.
Lock, design, bench and coverage passed, with 100% of 1,029 lines and 360
branches covered. A second run with ``patience = 6`` in a scratch copy of
the configuration gave the same five survivors, so none of them is a proof
that ran out of time at the default patience.

The draw follows the RTL's text, and the new RTL moved it. Survivors 25
and 30 are the survivors 24 and 30 of release 1.0. The other three are new
draws.

===  =======================================  ===========================================
No.  Place                                    Change
===  =======================================  ===========================================
3    ``mts_dispatch.sv`` line 76              bit 1 of ``d - pointer`` stuck at 0 in the
                                              round-robin rank of one context
15   ``mts_shift_sticky.sv`` line 22,         the product's sticky bit set at a shift of
     ``u_lane1`` slab add                     17 or more
19   ``mts_rf_add_align.sv`` line 42,         bit 6 of the alignment distance cleared when
     ``u_slope``                              the origin's exponent leads by 64 or more
25   ``mts_sram_64x256.sv`` line 15           the ray table enabled in every cycle
30   ``mts_context.sv`` line 216              entries removed by a hit not marked done, so
                                              a later pass reads them again
===  =======================================  ===========================================

Survivor 19 changes a key only when the ray origin's exponent exceeds the
subtriangle origin's by 64 to 83 or by 192 to 211, which no bench run
draws. Survivor 3 changes
the rank only for some pointer values and sets of emitting contexts, which
the bench did not meet. Survivor 15 acts only where the aligned product
lies below the addend's kept bits, like survivor 17 of release 1.0.
Survivors 25 and 30 change only the work done, as described below for
release 1.0. Each needs a bench run that the locked bench does not have, so
the miss is listed in ``tb/pending`` with its figure and cause. These
reasons were worked from the RTL and were not confirmed by applying each
mutant by hand.

Release 1.0
-----------

Sign-off's mutant check was run again on the frozen RTL of commit fd99629
with the bench of this change (``signoff run signoff/mts_sorter.toml
--only lock,design,bench,coverage,mutants -j 4``). It caught 26 of 30
mutants over all modules and all 20 in control logic, against bars of 26
and 14. Two more (16 and 23) were set aside by the tool as changing only
scan mode. The lock, design, bench and coverage checks of the same run
passed. Coverage was 100% of 996 lines and 355 branches, and the bench
check took 181 s including its build.

The earlier run, with the bench of commit 6538f29, caught 26 of 30 and 19
of 20. Its survivors 24, 30 and 105 changed only the work done, and the
interface gave no rule that the ports could check. Survivor 105 is now
caught, survivor 24 has a check that sign-off does not allow, and survivor
30 still has no port-level test.

===  ===============================  =============  =========================
No.  Place                            Earlier bench  This bench
===  ===============================  =============  =========================
4    ``mts_dispatch.sv`` line 62      survived       survived
17   ``mts_shift_sticky.sv`` line 22  survived       survived
24   ``mts_sram_64x256.sv`` line 15   survived       survived
30   ``mts_context.sv`` line 184      survived       survived
105  ``mts_context.sv`` line 231      survived       caught (``hits``, seed 6)
===  ===============================  =============  =========================

Early retire (105)
------------------

The mutant holds ``retire_open`` at 0 in the abort term of context 0. A
ray that a hit should end then reads its remaining entries, rejects them
all and retires as exhausted. The interface now states when the retire
must come (Sorter interface, Ray retire): a hit below the key of an entry
already offered, with at least ``2 x WINDOW_DEPTH + 4`` entries not yet
offered, retires the ray as aborted no more than 4 cycles after the hit,
plus 2 cycles for each other retire in between. The bench checks both
the reason and the latency on every hit that meets the condition, and the
``hits`` run adds eight 32-entry rays whose hit falls below an entry
already offered. The latency was measured first with no limit. Over all
runs with every port ready, the latest retire came 4 cycles after its hit
once 2 cycles were taken off for each retire in between. Across the ten
runs of the list, 150 early retires were checked for their reason, and
those with every port ready since the hit also for their latency.

With the mutant applied by hand to a scratch copy of the RTL, outside
``rtl/``, eight of the eleven runs failed, among them ``hits`` and
``workload``::

   [4463] BENCH ERROR slot 24 retired with reason 0 after a hit below an offered entry at cycle 4447, expected 1
   [4463] BENCH ERROR slot 24 retired 16 cycles after a hit below an offered entry, limit 4 with 0 retires between
   [4477] BENCH ERROR hit below the head: slot 24 retired with reason 0
   [1178] BENCH ERROR slot 19 retired 18 cycles after a hit below an offered entry, limit 10 with 3 retires between

Sign-off's run caught it in ``hits``, seed 6.

Ray table reads (24)
--------------------

The mutant holds the ray table's enable high, so the macro is read in
every cycle. Gather takes the ray words only in the cycle after its own
read, so nothing reaches an output. Sign-off's rule for reads that no
output uses did not set it aside in either run. A bench monitor bound to the
``fakeram7_64x256`` module counted the macro's reads and writes against
the first beats and setups at the ports. It matched in every run (for
example 3,194 reads for 3,194 first beats in ``workload``) and caught the
mutant applied by hand in every run (12,367 reads for 3,194 first beats in
``workload``). Sign-off's design check rejects it::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/mts_tb.sv:2225 bind fakeram7_64x256

The monitor was therefore taken out again. No register counts macro
accesses, so the ports cannot see this mutant. The specification now
states the rule (one read per first beat, including a dropped ray's, and
one write per setup performed), and the mutant stays a survivor until an
access counter or an allowed way to watch the macro's pins exists.

Removed entries (30)
--------------------

The mutant stops context 2 from marking the entries that a hit removes from
its window as done. A later pass reads them again and rejects them, which
adds up to ``WINDOW_DEPTH`` reads to that pass. This shows only when a hit
removes window entries in the middle of a pass that still pushes an entry
out, and then only as a pass a few cycles longer. Context 2 takes a ray
only while contexts 0 and 1 are busy, and their reads share the banks, so
the pass time varies by more than the mutant adds. No port-level bound
was found that the RTL meets and the mutant breaks, and no register
counts reads. The specification now states that a removed entry is never
read again. All eleven bench runs pass with the mutant applied by hand.

Survivors 4 and 17
------------------

Survivor 4 (the rank compare in dispatch) cannot change the compare,
because its two sides always differ by 2 modulo 4, and the prover did not
finish within its time. Survivor 17 sets a sticky bit at a shift of 17 or
more, where the aligned product lies wholly below the kept bits of the
addend, so the truncated sum never changes. Neither reaches an output.

Not checked
-----------

The random-start run added to ``tb/tests.list`` is not in the bench list
that sign-off reads, so this mutant run did not include it. It passed when
run by hand on sign-off's own bench build with four Verilator seeds.
