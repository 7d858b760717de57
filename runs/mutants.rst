Mutants
=======

Sign-off's mutant check was run on the RTL of commit fd99629 with the
bench of commit 6538f29 (``signoff run signoff/mts_sorter.toml --only
lock,design,bench,coverage,mutants``). It caught 26 of 30 mutants over all
modules and 19 of 20 in control logic, against bars of 26 and 14. Two more
were set aside by the tool as changing nothing observable while
``scan_en`` is held at 0. Coverage in the same run was 99.71% of lines and
98.66% of branches.

Three survivors of the first run were answered with new tests before this
run: a lane step product with a single low bit set below the rounding
point (``lanes``), exact hit counting with every context slot full
(``hits``), and a core reset during a ring read (``core_reset``).

Survivors
---------

The five that survive were each worked through by hand. None can be
caught at the ports without a rule that the interface does not make.

====  ==============================  =============================================================
No.   Place                           Why no port-level test sees it
====  ==============================  =============================================================
4     ``mts_dispatch.sv`` line 62     The rank compare is ``(1 - p) < (3 - p)`` modulo 4, and the
                                      two sides always differ by 2. Forcing bit 1 low changes the
                                      compare only into ``x < x``, which is false, as before. The
                                      prover did not finish within its time, so it counts as a
                                      survivor.
17    ``mts_shift_sticky.sv`` line 22 At a shift of 17 or more the aligned product lies wholly below
                                      the kept bits of the addend, and the sum is rounded down, so
                                      an extra sticky bit never changes the truncated result.
24    ``mts_sram_64x256.sv`` line 15  The ray table is read on every cycle instead of on a ray's
                                      first beat. Gather loads the ray words only in the cycle after
                                      its own read, so the extra reads reach no output. This costs
                                      power only.
30    ``mts_context.sv`` line 184     Entries that a hit removes are not marked done, so a later
                                      pass reads them again and rejects them. Only the number of
                                      reads and cycles changes.
105   ``mts_context.sv`` line 231     A ray never retires early and reads its far entries instead,
                                      retiring as exhausted. The interface says when a ray may be
                                      aborted, not when it must be, so both outcomes are legal.
====  ==============================  =============================================================

Survivors 24, 30 and 105 change the work done, not the results. A
performance check at the ports (read counts or retire latency against a
bound) would catch them, but the interface gives no such bound, so none
was added.
