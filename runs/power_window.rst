Power window and static drop
============================

The full sign-off of the routed layout measured 85.47 mW in the ``func``
window of the workload run (2,700 to 13,700 ns), and a static drop of
8.77 mV (1.25%) on VDD and 15.33 mV (2.19%) on VSS against the 2.4% held at
the mode's own power. Two questions were left: why VSS drops about 1.75
times as much as VDD, and whether a shorter stretch of the workload in
which all four contexts emit draws more power than the whole window.

Cause of the VSS drop
---------------------

Both worst points lie in the south-west. The VSS worst is the ray state
memory (``u_ray.u_ray_state.u_macro``, near (32, 16) um), which draws
6.5 mW in the drop analysis (5.0 mW from its Liberty view and the plan's
1.5 mW), the largest current of any instance, on the smallest memory. The
nearest bump, (25, 25) um, is a VDD bump. The nearest VSS bumps are at
(75, 25) and (25, 75) um, 44 and 59 um away, so the ground current of the
west band crosses about 50 um of M8 and M9 mesh. VDD has its own worst at
bank 5, next to the VSS bump at (75, 25) um, which is the same effect with
the rails exchanged.

The grid itself is symmetric. Both rails have the same straps on every
layer (M8: 27 VDD and 28 VSS straps of 1.6 um, M9: 38 and 39), the same M1
and M2 rails (369 and 370) with the same M1 to M2 via arrays, and the same
vias at every macro. At the ray state memory the M4 pins reach M5 through
72 VDD and 76 VSS V4 pairs, and at bank 5 through 385 V4 pairs each.

The cause was confirmed by feeding each rail from the other rail's bump
sites in a scratch drop analysis of the same database, with sign-off's
layer resistances and instance power. The asymmetry follows the bumps:

=============================  ==========  ==========
Sources                        VDD worst   VSS worst
=============================  ==========  ==========
Own bumps (the plan)           9.70 mV     14.88 mV
Bump sites exchanged           16.59 mV    9.03 mV
Every bump on both rails       8.36 mV     7.66 mV
=============================  ==========  ==========

The scratch analysis reads 3% less than sign-off on VSS (14.88 against
15.33 mV) and 11% more on VDD (9.70 against 8.77 mV), so only its ratios
are used below. With M8 and M9 made ideal the VSS worst falls from 14.88
to 5.08 mV, so two thirds of it is the lateral path on the bump layers.
Making M7 ideal as well leaves 4.26 mV, and M5 to M9 ideal 2.01 mV.

Grid options
------------

The M8 and M9 straps are at the kit's limit. A strap of 1.0 um or wider
needs 1.0 um of space, so each 5.556 um pair pitch holds at most 3.556 um
of metal in two straps, against the 3.2 um drawn. The scratch analysis
scaled the bump layers' resistance for each rail as a wider strap would:

==========================================  ==========  ==========
M8 and M9 straps                            VDD worst   VSS worst
==========================================  ==========  ==========
1.6 um both (drawn)                         9.70 mV     14.88 mV
1.778 um both                               9.21 mV     14.14 mV
VSS 2.0 um, VDD 1.556 um                    9.86 mV     13.36 mV
==========================================  ==========  ==========

Scaled to sign-off, the uneven pair would bring VSS from 2.19% to about
1.97% and VDD from 1.25% to about 1.27%. The grid was left as it is,
because the grid is not the cause and the drop passes with 0.21% to spare
in the measured window. The estimate leaves out the larger via arrays under
a wider strap, and the uneven pair was not built with the flow's grid
commands or checked against the DRC deck.

Power of stretches of the window
--------------------------------

The routed netlist was simulated on the kit's RVT models with the bench's
``workload`` run (seed 1, 1.111 ns), writing the value of every net into
one VCD file for each 100 ns of the window. Each file, or each pair of
files for 200 ns, was read against the netlist's cell pins in OpenROAD with
sign-off's TT Liberty, parasitics and port loads, and its power reported.
The same session gave 60.97 mW from sign-off's own activity file, exactly
sign-off's figure before the memories' 24.5 mW of plan power. The VCD
activity reads 3.6% higher (63.13 mW on average), so a stretch is given as
24.5 mW plus 60.97 mW times its ratio to that average. Only 2,700 to
7,700 ns was read in the time taken (25 of the 55 stretches of 200 ns),
which holds every busiest stretch below.

A context emits in a cycle when its dispatch port is valid. All four
dispatch ports are valid, with four different contexts in the data, in
262 of the 9,901 cycles of the window (2.6%). The longest run is 6 cycles
(ending at 8,115 ns). The busiest stretches are:

=======  ===================  ================
Length   Stretch              All four emit
=======  ===================  ================
300 ns   5,518 to 5,817 ns    18 cycles, 6.7%
500 ns   5,280 to 5,779 ns    26 cycles, 5.8%
1000 ns  4,717 to 5,716 ns    44 cycles, 4.9%
=======  ===================  ================

The power was read on stretches aligned to 200 ns, so each busiest stretch
is given by the aligned stretch that covers most of it:

=====================  ==============  ===========  =================
Stretch                All four emit   Power        VSS drop, scaled
=====================  ==============  ===========  =================
5,500 to 5,900 ns      5.0%            85.63 mW     15.36 mV, 2.19%
5,300 to 5,900 ns      4.8%            85.44 mW     15.33 mV, 2.19%
4,700 to 5,700 ns      4.4%            85.60 mW     15.36 mV, 2.19%
2,700 to 3,100 ns      2.8%            85.90 mW     15.41 mV, 2.20%
2,700 to 13,700 ns     2.6%            85.47 mW     15.33 mV, 2.19%
=====================  ==============  ===========  =================

The stretch from 2,700 to 3,100 ns is the highest of 400 ns in this
estimate. Every stretch of 200 ns that was read lies between 84.86 and
86.00 mW, and every stretch of 400 to 1,000 ns between 85.01 and 85.90 mW,
within 0.6% of the window. The memories draw 52.7 mW of the 85.5 mW at a
constant rate, and the logic varies by a few percent only. The share of
cycles in which all four contexts emit hardly moves the power (a
correlation of 0.28 over the stretches of 200 ns), because it is never
sustained.

Sign-off on the stretches
-------------------------

Sign-off's own power and drop checks were then run on three stretches,
each with a scratch copy of the configuration that differed only in
``from_ns`` and ``to_ns`` (``signoff run ... --only power,ir -j 4``, on the
layout of commit c2d71d0 with the bench of commit 3c7094e).

======================  =====================  ==========  ==========  ==========
Stretch                 All four emit          Power       VDD drop    VSS drop
======================  =====================  ==========  ==========  ==========
5,280 to 5,779 ns       5.7%, busiest 500 ns   85.57 mW    1.2541%     2.1933%
5,518 to 5,817 ns       6.7%, busiest 300 ns   85.54 mW    1.2536%     2.1911%
2,700 to 3,100 ns       2.8%                   86.02 mW    1.2547%     2.1919%
2,700 to 13,700 ns      2.6%, whole window     85.47 mW    1.2531%     2.1906%
======================  =====================  ==========  ==========  ==========

The busiest 500 ns of all four contexts emitting draws more than the whole
window and gives the largest VSS drop of the four, so the ``func`` power
window was moved there (``from_ns = 5280``, ``to_ns = 5779``). The stretch
at the start of the window draws 0.5% more power, but its current lies
elsewhere on the die, and its VSS drop is lower. Its VDD drop is 0.0006
points higher, with more than a point to spare. Every stretch keeps VSS
within 2.4%, with about 0.21 points to spare.

Not checked
-----------

The estimate did not read 7,700 to 13,700 ns, so a stretch there that
draws more than the 86.02 mW of 2,700 to 3,100 ns is not ruled out. The VCD
activity misses the 1,012 cell pins on the ports' vector nets, and each
file loses the clock edge at its start. Apart from the three stretches in
the table, the drop of a stretch was estimated from the window's by
scaling with power. The grid options were estimated by scaling layer
resistance, not by a rebuilt grid.
