First full pass
===============

The RTL of commit fd99629 at depth 8 was taken from synthesis to a routed
database and GDS with the flow of commit c2d71d0 (``make gds``), then through
the project's own checks and the full sign-off. The run before it, with the
flow of commit cecee45, differed only in the M8 and M9 straps and failed the
static drop check, as described below.

Layout
------

The clock tree stage builds the core clock's trunk from the south-west
corner to the group muxes at the flops' centroid, then each group's tree,
and hangs the eleven memory clock pins on the register tree. Repair runs
with the slow and fast corners loaded, re-times the port budgets against
the built tree, and repairs hold at both corners in both modes. Routing
runs to M7 with a quarter of each layer's tracks held back in global
routing. The eco stage extracts the routed wires, repairs shift hold first
and then ``func`` setup and hold, and routes the touched nets again.

=====================================  =============================================  ==================
Figure                                 Value                                          Limit
=====================================  =============================================  ==================
Cells (no taps, fill or decap)         88,233                                         100,000
Cell area                              12,934.3 um2
Global route overflow                  0 (16 gcell edges over the adjusted capacity)
Detailed route violations              0
Antenna violations (router)            0
Core clock insertion, SS               316.9 ps                                       350 ps
Core clock skew, SS / FF               34.3 / 30.4 ps                                 80 ps
Shift clock skew, worst                37.9 ps (clk_shift0 at FF)                     80 ps
SLVT share of cells                    11.4%                                          28%
Hold buffers, share of cell area       1.4% (2,303 cells)                             8%
=====================================  =============================================  ==================

The shift clocks' insertion at SS is 376.6, 2,868.6, 5,371.5 and
7,875.4 ps. Each includes its group's stagger, one ``clk_test`` period
(2.5 ns) after the group before it.

Routed timing from the router's extraction (``make timing``) in ps:

=====  ======  ==========  =========
Mode   Corner  Setup WNS   Hold WNS
=====  ======  ==========  =========
func   SS      11.1        20.5
func   FF      231.6       3.1
shift  SS      944.0       17.7
shift  FF      1,032.6     3.1
=====  ======  ==========  =========

TNS is 0 in every row. Setup was 10.3 ps after the tree and 8.4 ps at
global route. Shift hold was -28.0 ps before the eco stage, which repaired
it, and the eco stage found nothing left to repair in ``func``.

Own checks
----------

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
Scan shift simulation (eco netlist)    SCAN PASS, 16 chains, 12,799 flops
Four-state simulation, 10 runs         all passed, no unknown control output after reset
Shift window drop at 1.25 x power      worst 0.93% (group 2, VSS), limit 3% per rail
Floorplan, utilization, chains         check PASS, chains 798 to 801 flops (0.38% spread)
Bump sources against the grid          match
=====================================  ===================================================

The shift windows draw 9.4 to 11.5 mW each, of which about 7 mW is logic
driven by the shifting flops, estimated by the timer's toggle propagation
and not from waveforms.

Static drop
-----------

The first full sign-off, on the layout of commit cecee45, failed only the
static drop check among the checks that had finished::

   fail drop/VDD: 4.949 % (at most 2.4), 34.6 mV at u_queue.u_bank5.u_macro (81.354, 23.016)
   fail drop/VSS: 6.1236 % (at most 2.4), 42.9 mV at u_ray.u_ray_state.u_macro (32.094, 16.08)

The block drew 85.5 mW in the workload window, and the average drop was
already 19.6 mV, so the whole grid was too weak rather than one spot. Each
rail had one 1.6 um strap every 50 um on M8 and on M9. At 0.4 ohm a square
such a strap has about 6 ohm over 25 um, and each bump carried about 20 mA.

The fix puts a VSS and VDD pair of 1.6 um straps every 5.556 um (a ninth
of the bump pitch) on M8 and M9, centred on every bump row and column, so
that each 16 um pad lies over three straps of its own rail. The layers
have no density rule, and 1.0 um between straps keeps the spacing rule for
wide metal. A first trial with 1.8 um straps every 6.25 um gave three
straps under VDD pads but only two under VSS pads.

==================  =============  ===================  =============
Rail                Before         6.25 um trial        5.556 um
==================  =============  ===================  =============
VDD                 4.95%          1.16%                1.25%
VSS                 6.12%          2.34%                2.19%
==================  =============  ===================  =============

The last column is from the full sign-off of the final layout
(runs/signoff.rst), against 2.4% at the workload's own power. The worst VSS points lie in the
south-west, where the nearest VSS bumps are 50 um and more away, so VSS
keeps the smaller margin.

Not checked
-----------

The first full sign-off was stopped after 80 minutes, while its timing
audit of ``shift`` at SS was still running, so the clocks, sdc,
constrained, exceptions, goals, record, levels and faults checks have no
result for that layout. Every other check that it had finished passed.
