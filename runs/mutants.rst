Mutants
=======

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
