Design review
=============

The plan was reviewed against the requirements before any design work. Each
fault was shown by a concrete case worked through the plan by hand, or by a
budget recomputed from the requirements, the plan and the kit's views.
Nothing was simulated or built for the review. The last column of each
table names the testbench run or flow check that covers the case.

First review
------------

Every fault of the first review was fixed in the plan, and the
specification describes the fixed design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gather read the ray table on every beat, and every setup wrote it.
       At 950 beats per 1,000 cycles the single port was asked for about
       1,200 accesses, and only about 780 beats fitted.
     - high
     - The ray table and ray state are read on a ray's first beat only, and
       gather holds both words for the later beats.
     - workload (``beats_per_kcycle`` at least 950, and an assertion that
       no macro port is asked twice in a cycle)
   * - R2
     - Count updates on every beat, setups, retires and up to four hits per
       cycle all needed the one ray state write port, and a hit cannot be
       held off.
     - high
     - The filling ray's count is a register, and slot state and epoch are
       flops. The memory is written at setup and completion and read at the
       first beat and the take. Hits are never written to it.
     - workload
   * - R3
     - Three back-to-back beats of slot 5 all read a count of 0 before the
       first beat's count was written back, and four of the six entries
       overwrote each other.
     - high
     - The entry index comes from the queue store's running count
       register.
     - workload and multipass (rays of 3 to 32 candidates sent without gaps,
       each surviving candidate dispatched exactly once)
   * - R4
     - At depth 8 with keys 10 to 120, the second pass started when only 10
       had been emitted and chose 20 to 90 again. 20 to 80 then went out a
       second time, and out of order.
     - high
     - Each pass accepts only pairs above the highest {key, index} already
       moved to the emit buffer, and a moved mask stops later passes from
       reading moved entries again.
     - multipass (rays of depth + 1, 2 x depth + 4 and 32 entries, with
       order and uniqueness checked)
   * - R5
     - Every ray ran one empty pass at its end, and a 5-entry ray took two
       passes. Bank 0 held entry 0 of every ray and was asked for about 1.2
       accesses per cycle.
     - medium
     - A ray finishes once each entry has been moved or dropped. The bank
       interleave is rotated by the slot number.
     - multipass (pass count for 1 to depth entries) and workload (bank use
       counted)
   * - R6
     - A hit at 5.0 reached a 32-entry ray whose window held 6.0 to 9.0
       while 4.0 had not been read yet. The ray retired without ever
       dispatching 4.0.
     - high
     - Early retire requires that the emit buffer has no surviving entry
       and that the hit lies below the pass threshold. If not, the pass
       continues and filters its inserts with the hit distance.
     - multipass (a hit timed between the threshold and the window), and
       hits (the late-candidate limit asserted in every run)
   * - R7
     - After a reset of the core alone, the core replayed the last ring
       request, and every later read returned the data of the request
       before it.
     - high
     - Both resets are passed into the other domain through synchronizers.
       During either reset the toggles are brought back in step, and a
       pending request gets an error response.
     - core_reset and ring_reset (each reset by itself during traffic, then
       a ring access in the first cycle after release)
   * - R8
     - The Johnson divider stopped with two of its four outputs high. When
       ``scan_en`` rose, those two groups' muxes switched from low to high
       before the scan enables had settled, and the groups took an extra
       edge.
     - high
     - A clock gate on the divider state gives each shift clock one high
       phase of ``clk_test`` in four, and the four stay low while
       ``clk_test`` is held low. ``scan_en`` may change only with all clocks
       held low.
     - the scan shift simulation, starting from capture
   * - R9
     - When ``isect0_ready`` was high in cycle 4 and low in cycle 5, the
       registered copy let dispatch overwrite a candidate that had not yet
       transferred. Waiting a cycle for it would cut the port rate in half.
     - high
     - ``isect<n>_ready`` and ``retire_ready`` go straight to the hold
       enables of their output registers. The block's own ready outputs are
       registered, and each input has a two-entry skid buffer.
     - backpressure (random valid and ready on every port, nothing lost or
       repeated)
   * - R10
     - ``func`` gave the divider's registers no clock. ``shift`` left about
       1,000 functional port bits, and the ports of the core and ring
       clocks, without delays. Neither mode passed the constraint check.
     - medium
     - ``func`` also declares ``clk_test``, and ``shift`` declares
       ``clk_core`` and ``clk_ring``. In ``shift`` the functional ports are
       constrained against the shift clocks with their ``func`` budgets.
     - signoff early, in both modes
   * - R11
     - The middle band was 70 um wide, but four banks with pin channels of
       6 um and halos of 5 um take 111 um. Rows under 14 um get no taps, and
       staging registers in the channels would have failed the tap check.
     - high
     - The banks are packed 5 um apart with no cells in the gaps, and the
       staging registers go into the corridor. The north row uses R0 and
       the south row MX, and the middle band now reaches about x 142 um.
     - the floorplan and scan check (macro orientation, keep-outs, taps and
       utilization)
   * - R12
     - Separate 50 um arrays for VDD and VSS gave each rail about 10 bumps
       over the core instead of about 5. A grid sized on that model would
       have shown about double the permitted drop.
     - medium
     - A single array with alternating VDD and VSS bumps, and each rail
       supplied only where its own bumps land on M9.
     - the sign-off static drop in ``func``, and the drop analysis of each
       shift stagger window
   * - R13
     - A 25 um tile inside a bank row contains just one or two clock-gate
       domains, and one group always had at least half of its flops. The
       40% rule could not be met, and the scan script never finished.
     - medium
     - In one group a tile may hold up to 40% of its flops or up to 64
       flops, whichever is more.
     - the floorplan and scan check (the scan script's group report)

Some remarks that were not faults also changed the plan. One entry per cycle
per context is stated as a peak rate, because a multi-pass ray emits more
slowly. The macros' clock advance shrinks at FF, and some delay cells remain
for hold. The core clock insertion lies close to its limit, and the clock
trunk is measured first.

Second review
-------------

The fixed plan was reviewed again in the same way. Its cases and their
outcomes follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - Setup writes gave way to first-beat reads. A ray's first beat could
       therefore read its slot before its own accepted setup was performed,
       drop the ray, and leave the slot filling for good.
     - high
     - Fixed. A first beat waits while a setup for its slot is pending.
     - errors
   * - 2
     - A hit compare on the dispatch output registers lowered valid before
       ready had been seen, which the valid and ready rules forbid.
     - high
     - Fixed. The output registers have no hit compare, and valid and data
       hold until the transfer.
     - the protocol check in every run, and hits
   * - 3
     - The filling status was kept in the ray state memory, which a reset
       does not clear. Rays ended by a core reset were therefore accepted
       again afterwards.
     - high
     - Fixed. Slot state flops, cleared by reset, decide what is accepted.
     - core_reset
   * - 4
     - With a 2-bit epoch, a late hit for an earlier ray matched a later ray
       with the same slot and epoch and could abort it.
     - medium
     - Settled in the interface document, which allows a slot and epoch
       pair to be reused only when no candidate with it remains at an
       intersector.
     - every bench run obeys the rule
   * - 5
     - A short core reset ended before the ring client had seen it, and the
       register handshake left reset out of step.
     - high
     - Fixed. Both resets must stay low for at least 8 ``clk_ring``
       cycles, and no request is toggled while the core is seen in reset.
     - core_reset
   * - 6
     - The retire rule allowed an early retire when the hit distance equalled
       the threshold's key, which lost unread entries with that same key.
     - high
     - Fixed. A ray retires early only when the hit distance is strictly
       less than the threshold's key.
     - multipass

Review of the area recovery
---------------------------

The changes of release 1.1 (nearest-hit compare, narrowed keys and
distances, the shared slope stage, and the decode of the count mask) were
reviewed before their RTL was written, in the same way, by a reviewer who
had no part in them and read only the requirements, the specification and
the proposed change. The cases below were worked by hand. Two faults were
fixed in the change before the RTL was written, and one finding changed
the RTL after the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Case
     - Severity
     - Outcome
     - Covered by
   * - A1
     - A hit arrives in the cycle that two entries return and the abort is
       decided. Hits 0x40900040 and 0x40900080 for the window's ray, returns
       0x40900000 and 0x40A00000, threshold 0x40800000. Both designs insert
       the first return, reject the second, keep the held distance at bits
       0x409000 and do not abort. With a hit at 0x407FFFFF both abort in the
       same cycle.
     - none
     - No fault.
     - hits, multipass
   * - A2
     - Two hits with equal distances, hits that differ only in the low
       byte, the window and the emit buffer holding different rays, a stale
       epoch, and a hit equal to a key. Each gives the same invalidations,
       inserts and held distance as before. A hit that matches nothing must
       invalidate nothing, although the select then gives 0.
     - none
     - No fault. Invalidation, rejection and the held-distance update all
       require a matching hit.
     - hits
   * - A3
     - Compare count. Each context had 76 compares of 32 bits. The change
       as reviewed gave 19 of 24 bits. The first synthesis put the select in
       series with the returned entries' compare, on the insert path, which
       missed by 327 ps at synthesis.
     - none
     - The returned entries compare against each hit again, in parallel
       with the slot match, which gives 27 compares per context and a worst
       synthesis slack of -172 ps on an unchanged path.
     - synthesis report, placement timing
   * - A4
     - The hit path gains the slot match and select ahead of the entry
       compare, but a hit distance bit drives about 20 loads instead of 93.
     - none
     - No fault. The budget row for the hit path now names the select.
     - placement and sign-off timing
   * - A5
     - The change put the pairwise hit compares ahead of the hit
       registers, which breaks the rule that every data input is registered
       next to its pin and adds an unbudgeted path from ``hit<n>_data``.
     - medium
     - Fixed before the RTL was written. The order is computed from the
       registered hits in the compare cycle.
     - port budget check in sign-off, hits
   * - A6
     - Rays of 9, 20 and 32 entries with hits between passes, including a
       hit whose high bits equal the threshold key's.
     - none
     - No fault. The {key, index} order keeps its sense, since both sides
       lose the same constant bits.
     - multipass, hits
   * - A7
     - With the context input registers narrowed, a parity fault in key
       bit 0 would not be counted if the check sat behind them.
     - medium
     - Settled. Parity is checked on the full staged word beside the bank,
       before the context input registers, as before. The specification now
       says where.
     - errors
   * - A8
     - Tying the parity bit of byte 0 is correct only if byte 0 holds key
       bits 7:0.
     - low
     - The specification gives the bank word's bit layout.
     - workload (no parity fault counted)
   * - A9
     - A parity fault in key bit 31 or in bits 7:0 changed the order or the
       dispatched key before, and now changes only the count.
     - low
     - Accepted. The interface defines only the count, and the
       specification states the effect. No bench run can place a fault
       inside a bank, so this case is not simulated.
     - not covered
   * - A10
     - Two lane writes and four contexts reading in one cycle.
     - none
     - No fault. Arbitration and latency do not depend on the key width.
     - backpressure, workload
   * - A11
     - Held distance and threshold differing only in the low byte, and a
       maximum distance with bit 31 set or a nonzero low byte.
     - none
     - No fault. Reason and latency of the retire are unchanged.
     - hits, multipass
   * - A12
     - A core reset alone while a beat is in the slope stage and in lanes
       of two clock groups, and a beat in the first cycle after the reset.
     - none
     - No fault. The slope stage holds only data behind its reset valid
       pipeline. It is given clock group 0 in the units table.
     - core_reset
   * - A13
     - A ring reset alone, and a register read in flight.
     - none
     - No fault.
     - ring_reset
   * - A14
     - A beat with box 0 invalid and box 1 valid after a beat with another
       ``s``. A slope stage loaded by lane 0's box valid would give lane 1
       the previous beat's terms.
     - medium
     - Fixed before the RTL was written. The slope stage loads on every
       valid beat.
     - lanes
   * - A15
     - The last beat of one ray followed by the first beat of the next, with
       opposite signs of the inverse direction.
     - none
     - No fault. Both lanes take the shared terms of their own beat, and the
       alignment uses the shared stage 2 registers as before.
     - lanes, workload
   * - A16
     - The rule that a candidate beyond a hit leaves a port within 5 cycles.
     - none
     - No fault. No register was added on the hit path.
     - every run
   * - A17
     - Negative, zero, infinite and NaN-like distances. The narrowed forms
       hold for ``key > d`` and ``d < key`` only. ``key < d`` fails for key
       0x41200000 against 0x41200080.
     - none
     - No fault. Every compare of a key with a distance is written in one
       of the two safe forms.
     - hits, lanes
   * - A18
     - The decode of the count mask is exact only if the register had no
       lag behind ``window_count``. Unmapped register addresses must read 0.
     - none
     - No fault. Both were loaded by the same take. The counter select is
       now in range and unmapped addresses read 0.
     - every run, ring, errors

Review of the release 1.2 floorplan
-----------------------------------

The outline of release 1.2, re-derived from the netlist of RTL commit
bee3921, and the floorplan designed for it were reviewed by a reviewer who
had no part in them. The reviewer read the requirements, the plan, the
specification's Floorplan section, the floorplan, grid, tap, clock tree and
scan scripts and the floorplan database with its power grid, and recomputed
every figure from the kit's LEF and track files. A trial placement and route
of the same floorplan ran while the review was under way, and findings 1 and
3 use its logs. The outline, the channel widths against the nets that cross
them, the bump array and every macro's bump distances, the pin sides, the
macro orientations and pin tracks, the taps and the scan tiles were found
correct. The findings below were fixed before the layout that was signed
off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Case
     - Severity
     - Outcome
     - Covered by
   * - F1
     - The retire pins were allowed anywhere in the east half of the north
       edge. The pin placer put 17 of the 18 over the channel and the north
       bank row, 44 to 47 um from the nearest legal site, and
       ``retire_data[4]`` ran about 221 um from its register through three
       inverters, against the rule that each output leaves from a register
       at its edge.
     - medium
     - Fixed. The retire pins lie east of the north bank row and its halo
       (x 151.72 to 203.98 um), and the floorplan check fails on a retire
       pin west of that.
     - ``make check`` (seen failing on the trial layout with 17 misplaced
       pins)
   * - F2
     - The integration notes still gave the bump array of release 1.1, with
       a VDD bump at (25, 25) um. A chip that followed them would leave
       bank 0 30.1 um from its nearest VDD bump.
     - medium
     - Fixed. The integration notes give the array at (8, 24.655) um and the
       drop of release 1.2.
     - integration notes, Power and IR budget
   * - F3
     - The ring client region was sized from its flops' area before the
       scan swap, so its flops filled it to 76% rather than 60%, and with 11
       rows below the tile boundary one tile could take 66 of its 108 flops.
     - low
     - Fixed. The region takes ten rows on each side of the boundary, and
       six scan flops a row, so no tile can hold more than 60 of them.
     - ``make check`` (tile rule), floorplan stage
   * - F4
     - The pads of the west bump column reach past the core edge and lie
       over two straps of their rail, not three as the specification said.
     - low
     - The specification says so. Every pad still feeds its own rail, which
       the bump source script checks.
     - ``make bump-sources``
   * - F5
     - The Clock tree section still put the group muxes east of the banks at
       the end of a trunk of about 220 um. The flop centroid now lies in the
       corridor, and the trunk is about 158 um.
     - low
     - The Clock tree section gives the new trunk and its measured insertion.
     - ``make targets``
   * - F6
     - Measured to a bank's supply stripes, which stop 0.048 um short of its
       edge, the far bump of each bank is 25.05 um away, not 25.00.
     - low
     - The check measures to the stripes and allows 0.1 um over half the
       pitch for that inset.
     - ``make check``

Review of the dispatch stall ECO
--------------------------------

The plan of the functional ECO of release 1.3 was reviewed in the same way
before the ECO was built. Each fault was fixed in the plan, and the ECO's
scripts follow the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The shift group was chosen by the tile rule and the clock tap by
       distance, but a flop's shift clock is the group tree that clocks it.
       A counter tapped from group 1's tree and stitched into a group 3
       chain shifts at 2.5 ns while its neighbours shift at 7.5 ns, so the
       chain shifts one place short and every upstream bit lands one place
       off.
     - high
     - Fixed. The clock stage chooses each new domain's group first and taps
       it only from that group's tree. The scan stage finds each new flop's
       group by tracing its clock to a group mux, and stitches it into that
       group's chains.
     - ``make scan-shift`` on the ECO netlist, ``make check`` on the ECO
       layout (flops in a chain of another group than their clock's)
   * - E2
     - Chain balance broke. The counter's 32 flops are one domain in one or
       two tiles, and each group's chains are strips, so one chain grows
       from 696 to 728 (4.6% against 2%), or to 712 split over two. The
       group of 2,801 plus the counter also reaches the 1% bound exactly.
     - medium
     - Fixed. The counter's domain goes to group 2, which had the fewest
       flops (2,786), and each group that gains flops is cut again into four
       chains that differ by one flop at most, with only the links at the
       chain boundaries and beside the new flops changed.
     - ``make check`` on the ECO layout (groups within 1%, chains within 2%)
   * - E3
     - The new gated clock broke the clock slew limit. The gate's cell
       drives 32 scan flop clock pins (15.3 fF), about 70 ps of rise at the
       typical corner against a 60 ps limit, before any wire.
     - medium
     - Fixed. A clock buffer (``BUFx6f``) behind the gate drives the 32
       flops, and the gate is tapped where the flops' arrival comes nearest
       the group's mean.
     - Sign-off's clocks and electrical checks on the ECO layout, and
       ``make targets`` for insertion and skew
   * - E4
     - Timing was to be closed in one round with the start's sign-off
       parasitics, which have no RC for the new nets and stale RC for nets
       that gain a load or are rerouted. A 3 ps change on the ``clk_shift0``
       trunk turns the 2.7 ps ``shift`` hold link negative after the repair.
     - medium
     - Fixed. Each repair round extracts the routed ECO layout with the
       sign-off command, repairs both modes at both corners on that
       extraction and routes again, until sign-off's timing passes.
     - Sign-off's slack check on the ECO layout in both modes at SS and FF,
       and the router's and sign-off's figures side by side in the run
       record of the ECO
   * - E5
     - The frozen clock tree listed only the new flops as additions, but the
       check also lists the new clock gate and its buffer, so it would fail.
       Leaving the clock tree out of the frozen table would make the
       exceptions match nothing.
     - low
     - Fixed. The clock tree stays in the frozen table, and the counter's
       gate, its buffer and flops and the stall flops are listed as
       additions, with a reason.
     - Sign-off's frozen check on the ECO layout

Review of the spare cell ECO
----------------------------

The plan of release 1.4 was reviewed by reading, before the ECO was built,
together with the plan of the metal-only ECO that is to follow it. The rows
below are those of release 1.4. Each fault was fixed in the plan, and the
ECO's scripts follow the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M3
     - The frozen table kept ``logic`` while the spare flops were stitched
       into the chains. Each inserted spare moves a start flop's scan
       input, which is none of the changes that ``logic`` allows, so the
       frozen check would fail on at least 60 pins, and on more once the
       chains are cut again.
     - medium
     - Fixed. The frozen table keeps what release 1.3 kept (ports, pins,
       pin order, outline, placement, clock tree), lists the spare flops
       as clock tree additions, and the equivalence check holds the
       function.
     - Sign-off's frozen and equivalence checks on the release 1.4 layout
       (``signoff run signoff/mts_sorter_eco2.toml --record`` and the
       release run: frozen 7 of 7, equiv 6 of 6, 140 chain links moved)
   * - M4
     - The hold repair was to stop at 0 ps on the wires scaled to 80%. That
       estimate reads up to 0.4 ps kinder than sign-off at a scale of 1.0,
       and sign-off's repair round after it can move hold again, so the
       goal could be missed by about 0.4 ps with no run showing it.
     - low
     - Fixed. Each repair round times the scaled extraction in both modes
       and repairs until it reads at least 0.5 ps (4 ps margin in the
       round), and ``make min-rc-hold`` runs on the final layout as the
       last step of ``make eco2`` and of ``make signoff``, failing below
       0 ps.
     - ``make min-rc-hold`` on the release 1.4 final layout: 4.7 ps in
       ``func`` and 4.1 ps in ``shift`` (run record Spare cell ECO)

Review of the abort disable ECO
-------------------------------

The plan of release 1.5 was reviewed by reading, together with that of
release 1.4 and before either ECO was built. Each fault was fixed in the
plan, and the patches and the gate table follow the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The new bit was ``abort_enable``, 1 after a core reset. Every bench
       run reads ``CONTROL`` after reset and expects exactly 1, and a bench
       patch that only adds cannot change those compares, so all twelve
       runs would fail on 5. Software of release 1.3 writes bit 2 as 0,
       since reserved bits are ignored on input, so a write of 3 to clear
       the counters would turn the abort off unseen.
     - high
     - Fixed. The bit is ``abort_disable``, 0 after a core reset, and it
       turns the abort off when set.
     - Every bench run of ``mts_sorter_eco3`` with release 1.3's reset
       compares unchanged, and the directed cases that read ``CONTROL`` in
       the first ring cycle after a core reset alone and a ring reset alone
       (``abort_disable`` cases in the ``ring`` run); a copy of the RTL
       with the bit reset to 1 failed them
   * - M2
     - The plan gated the output of the ``threshold_valid`` register, which
       also feeds its own next state. With the bit set, the register would
       fall to 0 one edge after a pass that set it, so a later clear of the
       bit would not let the ray abort, and the netlist would retire
       ``exhausted`` where the RTL retires ``aborted``. Gating one of
       several synthesized copies would also split the state machine from
       the retire reason.
     - high
     - Fixed. The gate goes on every load of ``threshold_valid`` inside the
       abort cone, and its own next-state load keeps the ungated value.
       Synthesis made one copy in each context with one load in the cone,
       and the gate table lists each cut pin.
     - Sign-off's equivalence check of the release 1.5 layout against the
       synthesis of the patched sources (equiv 6 of 6), and the bench's
       clear sweep, which a copy of the RTL with the next state gated
       failed (7 errors, ``exhausted`` where ``aborted`` was expected)
