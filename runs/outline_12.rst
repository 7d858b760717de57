Outline and floorplan of release 1.2
====================================

Release 1.1's netlist of 60,290 cells filled only 47.2% of the outline that
release 1.0's 76,536 cells had set, and the north-east and south-east
corners of its core held no logic. Release 1.2 applies the specification's
formula (Sorter specification, Floorplan) to the netlist of RTL commit
bee3921, which is frozen, and lays out the same netlist in the smaller
block. Synthesis gives release 1.1's netlist unchanged, so every difference
below comes from the floorplan, the grid and the placement.

Outline
-------

The floorplan stage reads 8,476.4 um2 of standard cells and 7,408.1 um2 of
macros (LEF areas). At 54% and 1.4:1 that is a core of 202.932 um by
144.990 um (3,758 sites by 537 rows) and a die of 208.98 um by 149.31 um,
31,203 um2 against 35,527 um2, 12.2% smaller. The stage prints the same
figures for the netlist that it reads::

   Floorplan: this netlist gives a core of 202.932 x 144.990 um and a die of 208.980 x 149.310 um

Macros and bumps
----------------

In release 1.1 the ray state drew its current 44 um from its nearest VSS
bump, which set the VSS drop of 1.99%. A bank of 16.72 um has a bump of each rail within
half the 50 um pitch only if it is centred within 8.36 um of the midpoint
between two bump columns, which four banks abutting at 5 um gaps cannot
all be. The banks therefore stand in back-to-back pairs, each centred
between two columns, and the columns sit at x = 8, 58, 108 and 158 um so
that the bank rows span x = 66.28 to 149.72 um with a west band of 63 um and
an east band of 54 um. The ray state sits on the south edge midway between
the first two columns, under the first bump row. The floorplan check holds
every macro within half a pitch of a bump of each rail, measured to its
supply stripes.

=====================  =================  =================
Macro                  Release 1.1 (um)   Release 1.2 (um)
                       VDD / VSS          VDD / VSS
=====================  =================  =================
Ray state              3.01 / 38.82       20.92 / 20.92
Ray table              0.00 / 35.30       0.00 / 21.82
Banks, worst           35.33 / 40.10      25.05 / 25.05
=====================  =================  =================

Both columns are measured in the same way, from each bump's centre to the
box of the macro's supply stripes of that rail, on release 1.1's floorplan
database with its array at (25, 25) um and on release 1.2's. The 44 um of
release 1.1's records runs from the ray state's centre to the VSS bump at
(75, 25) um.

Runs
----

Every run below went from the floorplan through the routed ECO stage, with
timing from the router's extraction (``make timing``) and the clock, SLVT
and hold buffer targets (``make targets``). The flow reaches routing in
under three minutes, so each idea was judged on a routed layout as well as
at global placement and global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Insertion (ps)
     - Skew SS / FF (ps)
     - Corners
     - Outcome
   * - A
     - new floorplan, placement density 0.62 as before
     - 8.2
     - 4.8
     - 329.3
     - 35.0 / 28.5
     - NE tile 22%, the outer 10 um empty
     - density lowered
   * - B
     - placement density 0.55 (commit 4765a59)
     - 21.6
     - 3.2
     - 300.3
     - 32.9 / 34.2
     - NE and SE tiles 46%
     - sign-off's slack, electrical, power and ir checks run
   * - C
     - review fixes: retire pins, ring region (commit add0409)
     - 13.9
     - 4.4
     - 295.6
     - 31.6 / 32.6
     - NE 41%, SE 42%
     - taken, recorded sign-off
   * - D
     - C with placement density 0.50
     - 7.2
     - -22.9 (``shift``)
     - 310.7
     - 24.4 / 25.9
     - NE and SE corner 10 um bins filled
     - rejected
   * - E
     - C with the retire pins in the east 30 um of the north edge
     - 8.5
     - 3.1
     - 313.7
     - 32.9 / 32.1
     - NE outer bins 16%, SE emptier
     - rejected

Corners are the logic's share of the 25 um tile in the core's north-east and
south-east corners, from the routed DEF without fill and taps, except where
10 um bins are named.

Run A: the placement density
----------------------------

Placed at the density target of release 1.1 (0.62), the logic of run A left
the north-east tile 22% full and the outer 10 um of both east corners empty.
The cells fill 47.9% of the rows after the scan swap and about 52% once the
tree and repair are in, so a target of 0.62 lets the placer pack most of the
logic above the mean and leave the rest of the rows empty. A target of 0.55
spread the logic into every tile of the core (run B), and setup rose from
8.2 to 21.6 ps, insertion fell from 329.3 to 300.3 ps.

In run A the latest clock arrivals, 328.8 to 329.3 ps, all belonged to one
clock gate's registers (entry 7 of context 2's window), spread over 28 um by
34 um in the north-east. Spread evenly at 0.55, that domain no longer set
the insertion.

Run B: sign-off's power and drop
--------------------------------

``signoff run --only slack,electrical,power,ir`` on the layout of run B
passed every item::

   PASS  ir           2 of 2 items passed, 621 s
   drop/VDD  1.6363 % (at most 2.4), 11.5 mV at u_ray.u_ray_state.u_macro (33, 16.08)
   drop/VSS  1.6101 % (at most 2.4), 11.3 mV at u_ray.u_ray_state.u_macro (33, 16.08)
   figures: power_mw=81.508 period_ns=1.111 setup_slack_ns=0.028418 hold_slack_ns=0.003461

The VSS drop fell from 1.99% to 1.61% and the VDD drop rose from 1.25% to
1.64%. Both worst points now lie at the ray state's own supply point. In
release 1.1 its VDD bump was 3 um away and its VSS bump 39 um away;
centred between two columns it has one of each at 21 um, so the two rails
share the drop almost equally. The worst rail fell from 1.99% to 1.64%.
Placing the ray state between two bump rows would bring both bumps to 11 um,
but only in the middle of the lanes' area, away from the core edge, and was
not tried.

Review
------

The review of the floorplan (Design review, Review of the release 1.2
floorplan) found two medium and four low faults. Run C carries the fixes.
The retire pins had been placed over the north bank row, 44 to 47 um from
the nearest register site, and ``retire_data[4]`` ran about 221 um through
three inverters. The check now fails on such a layout, which was seen on the
routed layout of run B::

   pins_checked 1182 misplaced 17
   FAIL port retire_data[0] on the north side at 0.50, 1.00 of the die is outside its region

The new bump distance check was seen to fail on the same layout with the
bump array moved to release 1.1's offset of 25 um::

   bumps u_ray.u_ray_state.u_macro VDD 3.92 VSS 37.92
   FAIL macro u_queue.u_bank0.u_macro has its nearest VDD bump 30.85 um from its supply pins, over half the bump pitch

Run C at global route reported 11,815 tracks of overflow on the first
routes, cleared to none, with 15 gcell edges over the adjusted capacity:
at the setup pins above the ray table's east corner, at the ray state's pin
edge, and among clock nets in the south-east. Detailed routing ended with 0
violations and 0 antenna violations.

Runs D and E
------------

Run D lowered the placement density to 0.50. The corners filled, but setup
fell to 7.2 ps and the ``shift`` mode missed hold at FF by 22.9 ps, from the
ring reset synchronizer into an event counter, which the ECO left. Run E put
the retire pins into the east 30 um of the north edge, so that the retire
logic would fill the north-east corner. It filled the outer bins of that
corner only to 16% and cost 5 ps of setup and 18 ps of insertion. Both were
rejected, and run C's settings were recorded.
