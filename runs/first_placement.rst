First placement
===============

The first full run took the RTL of commit fd99629 at depth 8 from
synthesis through detailed placement with scan stitched (flow of commit
4787006).

Result
------

=============================  ==================
Figure                         Value
=============================  ==================
Core                           216.97 x 154.98 um
Utilization at floorplan       54.18%
Utilization after placement    58.4%
Cells                          84,288
Cell area                      12,238.5 um2
Scan flops, groups             3194, 3207, 3200, 3198
Chains                         16, 798 to 802 flops (0.50% spread)
Crowded 25 um tiles            0 of 49
Setup WNS / TNS (func, SS)     -22.0 ps / -122.8 ps
Hold WNS (func, SS)            -6.8 ps, before hold repair
SLVT / LVT / RVT               7.4% / 25.4% / 67.2%
=============================  ==================

The worst setup paths, grouped by start and end unit::

  u_gather -> u_lane0          3  -22.0  (lane_box -> step_magnitude_q)
  u_lane0 -> u_lane0           5  -20.7  (diff_q -> product_q)
  u_gather -> u_lane1          3  -16.2
  u_lane1 -> u_lane1           5  -15.2
  g_context[0] -> g_context[0] 1   -4.1
  g_context[3] -> g_context[3] 2   -3.6

The target for placement was a worst slack no worse than -56 ps, 5% of the
period, so it is met. The misses lie in the first and third lane stages
(the q x B multiply and the d x inv multiply). Repair after the clock tree
is expected to close them.

Faults found on the way
-----------------------

The flow's gate found the north bank row 12 nm outside the core after the
macros snapped to the grid. The floorplan script now lowers the row until
it fits.

The scan check first found 42 of 51 tiles crowded against the tile rule of
the plan (40% or 64 flops of one group in a 25 um tile). Large ungated
register banks are now split into pieces of at most 32 flops by location,
the domains are dealt out tile by tile, and pairs are swapped between
groups while a tile is still crowded. No tile is crowded now. Copying
clock gates per piece was tried and dropped, because the equivalence
check then ended with no answer.

Early sign-off
--------------

``make early`` on the placed DEF gave SIGNOFF PARTIAL with lock,
placement taps, sdc, constrained and exceptions all passing in both
modes. The placed, stitched netlist was proved equal to the RTL with scan
held off.
