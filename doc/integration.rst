Integration notes
=================

One sorter ``mts_sorter`` is placed in each of the GPU's 128 ray-tracing
units. It is a hard block with its own power grid on M8 and M9 under the
bumps, its signals routed up to M7, and all its clock, reset, ring and scan
pins at the southwest corner. These notes give what you need to place and
connect it. Port formats and visible behaviour are in the interface document
(Sorter interface), and the block's internals in the specification (Sorter
specification).

Pins and edges
--------------

The pins below are placed as the abstract gives them, on M4 along the west
and east edges and on M5 along the north and south edges. The budgets are
the input and output delays outside the block, in the block's constraints.
The block's own sign-off assumes that every input is driven by
``BUFx4_ASAP7_75t_L`` and that every output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 16 28

   * - Edge
     - Ports
     - Layer
     - Clock
     - Delay outside the block
   * - West, 45 to 119 um from the south
     - ``cand_tvalid``, ``cand_tready``, ``cand_tdata``, ``cand_tlast``
     - M4
     - ``clk_core``
     - 500 ps in, and 500 ps out for ``cand_tready``
   * - North, 3 to 36 um from the west
     - ``setup_valid``, ``setup_ready``, ``setup_data``
     - M5
     - ``clk_core``
     - 440 ps in and out
   * - North, 152 to 153 um from the west, east of the north bank row
     - ``retire_valid``, ``retire_ready``, ``retire_data``
     - M5
     - ``clk_core``
     - 440 ps in and out
   * - East, full height
     - ``isect<n>_valid``, ``isect<n>_ready``, ``isect<n>_data``,
       ``hit<n>_valid``, ``hit<n>_data``
     - M4
     - ``clk_core``
     - 560 ps out, and 560 ps in for ``isect<n>_ready`` and the hit returns
   * - South, 3 to 10 um from the west
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - M5
     - ``clk_ring``
     - 4 ns in and out
   * - South, 6 to 42 um from the west
     - ``clk_core``, ``clk_ring``, ``clk_test``, ``rst_core_n``,
       ``rst_ring_n``, ``test_mode``, ``scan_en``
     - M5
     -
     - resets asynchronous, ``test_mode`` static in each mode
   * - Southwest corner, both edges within 42 um
     - ``scan_in`` (bits 11 to 15 on the south edge, the rest on the west),
       ``scan_out`` (west)
     - M5, M4
     - ``clk_core`` in capture, ``clk_shift<k/4>`` in shift
     - 500 ps in capture, 40% of the shift period in shift
   * - West, 7 um from the south
     - ``scan_phase``
     - M4
     - ``clk_test``
     - 40% of the period

Inside the block, each data and valid input goes straight into a register at
its edge, and each output leaves from one. The ready inputs are the
exception. ``isect<n>_ready`` and ``retire_ready`` feed the hold enables of
their output registers with no register in between, and must arrive within
their budget. The intersectors sit across the unit, and the 560 ps on the
east edge is meant to cover that distance.

Clocks
------

============  ==============================================  ========
Clock         Source                                          Period
============  ==============================================  ========
``clk_core``  the unit's clock spine, ending at the corner    1.111 ns
``clk_ring``  the register ring's clock                       10 ns
``clk_test``  the tester, in a test session only              2.5 ns
============  ==============================================  ========

``clk_ring`` is asynchronous to ``clk_core``, and the block handles the
crossing itself. ``clk_test`` drives only the shift clock divider inside the
block, which makes four shift clocks of 10 ns that rise 2.5 ns apart. Those
clocks never leave the block. Their phase does, on ``scan_phase``, and the
scan ports of each chain are timed against their own shift clock. In
functional operation ``clk_test`` may be stopped.

The core clock's insertion inside the block is at most 350 ps at SS, with
at most 80 ps of skew. The Liberty view carries the measured latency, and
you balance the unit's clock tree to it.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. You may assert and release
each of them at any time relative to the clocks, because the block
synchronizes both. Each must stay low for at least 8 ``clk_ring`` cycles,
as the interface document requires (Sorter interface, Register ring), and
``clk_core`` and ``clk_ring`` must run during that time, since each reset
takes effect through flops on its own clock.

Either reset may be applied alone. While the logic behind a port is in reset,
that port accepts no transfer. What each reset alone ends and keeps, and
when the ready outputs rise after it, is given in the interface document
(Sorter interface, Resets). After a core reset, every ray is gone and
traversal starts again with setups.

Test mode entry
---------------

``test_mode`` and ``scan_en`` must be 0 in functional operation. Change
``scan_en`` only when ``clk_core``, ``clk_ring`` and ``clk_test`` have all
been stopped in the low state. The block's clock muxes switch on
``scan_en``, and this rule keeps them from cutting a clock pulse short or
adding one. While ``scan_en`` is high the memories are disabled. The shift
sequence, the chains and their balance are described in the specification
(Sorter specification, Test). The chain list is one of the hand-off views.

Slot and epoch reuse
--------------------

Traversal may send a setup for a slot only after that slot's previous retire
has transferred. The epoch has two bits, so a slot and epoch pair comes back
every four rays of that slot. You may set a pair up again only when no
candidate dispatched with that pair is still held by an intersector, and
this holds across a core reset too. A hit that arrives later would otherwise
be applied to the new ray. The rule is stated in the interface document
(Sorter interface, Ray setup).

Hand-off views
--------------

``make views`` builds these views from the routed database of release 1.4,
the spare cell ECO (``build/eco2/final``), and writes them under
``build/views/``. ``make lef-check`` also writes release 1.2's abstract and
requires the two LEF files to be equal, so neither ECO changes a pin, the
outline or an obstruction that the chip sees. It needs the IR maps of ``make shift-ir`` and of the
full sign-off run, and stops with a message if one is missing.

=============  ==============================================================
View           Contents
=============  ==============================================================
GDS            the block's layout, merged with the cells and macros
LEF            the abstract, with pins on M4 and M5, supplies on M9, and
               each used layer blocked whole outside the pins
Liberty        timing for each mode (``func``, ``shift``) at SS and FF
Netlist        the routed Verilog netlist, with the scan chains stitched
SPEF           the extracted parasitics, one file for both corners, since
               the extraction rules have one corner
SDC            the block's constraints for ``func`` and for ``shift``, as
               the timer applied them to the routed block
IR maps        the static drop of the ``func`` workload and of each shift
               stagger window, for VDD and VSS
Scan           the chain list in shift order, the scan script's report, and
               the chain description traced in the routed database (ports,
               clock, length, polarity, first and last flop of each chain,
               and every flop with its inversions)
=============  ==============================================================

The block's constraint files find the register at each clock's mean
arrival through a procedure of the sign-off installation, which your
session does not have. The hand-off SDCs are therefore written by the timer
after it has read the routed design, its parasitics and the mode's constraints at
SS, with that register's clock pin named in every port delay. They keep the
generated shift clocks, the case analysis of each mode, the port delays and
the exceptions, and leave out the ports' driving cells. Each SDC is then
read back in a session that loads only the netlist, the SPEF and the cell
and memory libraries, in which a sourced file or a name that matches nothing
is an error, and its clocks, case values and clocked ports must equal those
of the writing session. The SDCs are for use with the block's netlist only.

Each Liberty view is written from the hand-off SDC of its mode, so that
your drivers are not counted twice. Each is read back alone and held to the
abstract's ports. Note the following when you use them:

- The delay arcs carry no on-chip variation. Apply the block's 5% cell
  derate (0.95 early, 1.05 late) to the instance, or its clock-to-output
  comes out about 5% short.
- In the ``shift`` views the scan ports are timed against ``clk_test`` at
  the port, because the shift clocks exist only inside the block. A shift
  clock runs at a quarter of ``clk_test``, so the scan ports need a
  four-cycle setup against ``clk_test`` at your level.
- The memories have a typical view only, derated by 10% in the block's
  constraints. Every arc whose path starts or ends at a memory is an
  estimate.
- Each corner's view is written in a session of its own with that corner's
  cell libraries, because a session with both corners gives the fast view
  slow figures. The memories' typical view serves both corners.
- The views at FF are written from timing without drivers, with no
  minimum input delay and an ideal edge. In that timing the worst hold at
  FF is 5.1 ps in ``func`` and 2.6 ps in ``shift`` (release 1.4's layout,
  release run of commit b9c4e4e). Release 1.1's layout missed by 0.9 and 1.1 ps at the setup skid
  buffer, so keep at least a ``BUFx4_ASAP7_75t_L``'s delay on every
  functional input, as the block's sign-off assumes.
- The model leaves out the exceptions that name ``-to`` or ``-through``
  points, among them the ``scan_phase`` limits, so it can be tighter than
  the block on those ports.
- The 311 ports with no arc in the ``func`` views are the 136 dispatch
  bits that are tied low and the 175 unread inputs (the reserved
  candidate, setup and hit bits, and ``test_mode``). The ``shift`` views
  have 314, because the mode's case analysis also cuts ``clk_core``,
  ``clk_ring`` and ``scan_en`` off from every register.

The chain list gives each chain's flops in shift order from ``scan_in``.
The test team's procedures, the stagger and the tester windows are in the
scan test guide (Scan test guide), which also explains the chain
description.

Spare cells
-----------

The block holds 840 spare cells in 60 clusters, spread over the
standard-cell area so that every logic cell has a cluster within 15 um, with
four clusters in the register block and one in each context. Each cluster
has two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an AND2, an OR2,
an XOR2, a ``BUFx2``, a scan flop and a tie cell, all LVT, named
``spare_<cluster>_<kind><n>``. Every input is tied low through the cluster's
tie cell and the outputs are open, so the spare gates draw only leakage.
The spare flops are clocked from the nearest leaf of a shift group's tree,
are on the scan chains and capture 0. A later fix in the metal
and via layers alone can rewire them without changing a cell or the fill,
and the views of such a fix keep this LEF.

Power
-----

The ``func`` figure is that of the sign-off of release 1.4 (level
``mts_sorter_eco2``, release run of commit b9c4e4e), over the 500 ns of the sustained workload (bench run
``workload``, seed 1, 5,280 to 5,779 ns) in which all four contexts emit
most often, at TT and 0.7 V. The memories count with the specification's
fixed figures on top of their Liberty power. The ``shift`` figures come
from ``make shift-ir`` on the same layout (DEF checksum 4849d25a), from the
toggle rates of the scan shift simulation, with each group's power averaged
over its own 2.5 ns window at 0.63 V. The memories are disabled in shift
and are left out.

=======================  ==========  ===========================================
Mode and window          Power (mW)  Parts
=======================  ==========  ===========================================
``func``                 81.03       memories 52.63, flops 10.86, logic 9.67,
                                     clock 7.87
``shift``, group 0       6.48        flops 2.15, logic 3.22, clock 1.12
``shift``, group 1       10.45       flops 2.12, logic 7.12, clock 1.21
``shift``, group 2       6.46        flops 2.10, logic 3.20, clock 1.16
``shift``, group 3       8.93        flops 2.11, logic 5.65, clock 1.17
=======================  ==========  ===========================================

IR budget
---------

The block's drop and the chip's drop add, so the chip's limit is divided
between them. The block's share is the static drop from its bumps'
footprints on M9 down to the cell rails, with the bumps taken as ideal
sources. The specification allows 3% per rail at 1.25 times a mode's power,
which is held as 2.4% at the mode's own power because a static drop scales
with the current. The table gives the block's own drop and, if the chip
holds the whole 3% across both levels, what remains for the package and the
bumps at 1.25 times the power.

=====================  ====  ===============  ============  =======================
Mode                   Rail  Own power        At 1.25x      Left for package and
                                                            bumps, at 1.25x
=====================  ====  ===============  ============  =======================
``func``               VDD   11.42 mV, 1.63%  2.04%         0.96% (6.7 mV)
``func``               VSS   11.25 mV, 1.61%  2.01%         0.99% (6.9 mV)
``shift``, group 1     VDD   3.34 mV, 0.53%   0.66%         2.34% (14.7 mV)
``shift``, group 1     VSS   3.85 mV, 0.61%   0.76%         2.24% (14.1 mV)
=====================  ====  ===============  ============  =======================

The ``func`` rows are those of the sign-off of release 1.4 (release run
of commit b9c4e4e), at 0.7 V (VDD 1.6311%, VSS 1.6074%); releases 1.2 and
1.3 read the same to 0.01%. The ``shift`` rows are the worst
of the four stagger windows in ``make shift-ir`` on the same layout, at
0.63 V. Release 1.1 left the
package only 0.52% on VSS, because its ray state lay 39 um from the nearest
VSS bump. In releases 1.2 to 1.4 both rails leave about 0.96%, and a chip that needs
more for its own path must take a smaller share for the block or have the
block's grid strengthened.

The block expects one bump array on a 50 um pitch over it, four columns at
x = 8, 58, 108 and 158 um and three rows at y = 24.655, 74.655 and
124.655 um from the die's lower left corner, with VDD and VSS alternating in
both directions and a VDD bump at (8, 24.655) um. Every macro then has a
bump of each rail within 25.05 um of its supply pins. A pair of M8 and M9
straps is centred under every bump row and column, and each pad must cover
the straps of its own rail that lie under its 16 um footprint, three for
most pads and two for the pads of the west column, whose footprint reaches
past the core edge. The chip's bump array and the block's
placement must therefore agree on where the rows and columns lie. The
source points of the block's analysis are listed in the sign-off
configuration.

The maps below show the worst drop in each 1 um square, with the memories
outlined. The dark spots are the bumps of the map's rail. The worst
``func`` drop of both rails lies at the ray state memory on the south edge,
between the first two bump columns, where the memory's current enters the
grid. ``make ir-pictures`` draws the pictures again from the maps.

.. figure:: images/ir_func_VDD.png

   VDD drop of the ``func`` workload, sign-off of release 1.4 (release
   run of commit b9c4e4e), scale 0 to 12 mV.

.. figure:: images/ir_func_VSS.png

   VSS drop of the ``func`` workload, sign-off of release 1.4 (release
   run of commit b9c4e4e), scale 0 to 12 mV.

.. figure:: images/ir_shift_VDD.png

   VDD drop of shift window 1, the worst of the four, ``make shift-ir`` on
   release 1.4's layout (release run of commit b9c4e4e), scale 0 to 4 mV.

.. figure:: images/ir_shift_VSS.png

   VSS drop of shift window 1, ``make shift-ir`` on release 1.4's layout
   (release run of commit b9c4e4e), scale 0 to 4 mV.
