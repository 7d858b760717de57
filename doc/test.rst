Scan test guide
===============

The sorter ``mts_sorter`` has full scan. Its 11,280 scan flops form sixteen
chains of 703 to 709 flops, and every register of the block is on a chain
except the two registers of the test clock divider. 60 of the flops are
spare flops, whose D input is tied low, so that they capture 0. The block
derives four shift clocks of 100 MHz from your 400 MHz ``clk_test``. Each shifts one
group of four chains, and the four rise 2.5 ns apart, so that only a quarter
of the flops switch in any 2.5 ns window. The memories take no part in scan.
Their contents are not on a chain, and their enables are held off while
``scan_en`` is high.

Every flop on a chain is the kit's scan flop (``SDFH``), whose only output
is inverted. A chain therefore inverts once per flop, and once more at every
inverter that the router placed on it. The chain table gives the resulting
polarity of each chain.

Test ports
----------

All test ports sit at the block's south-west corner, with the clocks and
resets.

================  =====  =====  ================================================================
Port              Dir    Bits   Use in test
================  =====  =====  ================================================================
``clk_test``      in     1      test clock, 2.5 ns with 50% duty in shift, stopped low otherwise
``test_mode``     in     1      high in shift and capture, low in functional operation
``scan_en``       in     1      high in shift, low in capture
``scan_in``       in     16     chain inputs, ``scan_in[k]`` feeds chain ``k``
``scan_out``      out    16     chain outputs, ``scan_out[k]`` ends chain ``k``
``scan_phase``    out    2      the group that shifts on the next rising edge of ``clk_test``
``clk_core``      in     1      capture clock of every chain flop outside the ring client, low in shift
``clk_ring``      in     1      capture clock of the ring client's flops, low in shift
``rst_core_n``    in     1      held high (released) in shift
``rst_ring_n``    in     1      held high (released) in shift
================  =====  =====  ================================================================

The scan shift simulation held every other input at 0 in shift.

Stagger
-------

A two-bit counter on ``clk_test`` divides it. The counter counts on every
rising edge of ``clk_test`` while ``test_mode`` is high, and is cleared by
each rising edge while ``test_mode`` is low. The shift clock of group ``g``
is ``clk_test`` passed by a clock gate whose enable is high while the
counter holds ``g``. The gate's latch is open only while ``clk_test`` is
low, so the counter's change after an edge cannot reach the gate until the
next low phase. Each shift clock is therefore one whole high phase of
``clk_test`` out of four, and all four shift clocks are low while
``clk_test`` is low.

Count the rising edges of ``clk_test`` from 1 after you enter shift with
``scan_phase`` at 0. The group clocks follow these edges.

=========  ==============  ============  ==========================  ====================  ==========================
Group      Shift clock     Chains        Rising edges of clk_test    Rise in each 10 ns    ``scan_phase`` before edge
=========  ==============  ============  ==========================  ====================  ==========================
0          ``clk_shift0``  0 to 3        1, 5, 9, ... (4n + 1)       0 ns                  0
1          ``clk_shift1``  4 to 7        2, 6, 10, ... (4n + 2)      2.5 ns                1
2          ``clk_shift2``  8 to 11       3, 7, 11, ... (4n + 3)      5.0 ns                2
3          ``clk_shift3``  12 to 15      4, 8, 12, ... (4n + 4)      7.5 ns                3
=========  ==============  ============  ==========================  ====================  ==========================

``scan_phase[1:0]`` is the counter itself. Between two rising edges of
``clk_test`` it names the group that the next rising edge shifts, and it
changes shortly after each rising edge. While ``test_mode`` is low it reads
0 once ``clk_test`` has had a rising edge. With ``clk_test`` stopped it
holds its value, whatever ``test_mode`` does. You may stop ``clk_test`` low
between any two cycles in shift, and ``scan_phase`` still names the group
that the next edge shifts.

Shift waveform and timing
-------------------------

In shift you drive ``clk_test`` at 2.5 ns with 50% duty and keep
``test_mode`` and ``scan_en`` high, and ``clk_core`` and ``clk_ring`` low.
Each chain's ports change and are strobed once every four ``clk_test``
cycles, in the window of its own group. Take ``E`` as the rising edge of
``clk_test`` at the block's port that shifts the chain's group. Its next
shift edge is ``E`` + 10 ns.

The shift constraints give each scan port 4.0 ns of the shift clock's
10 ns, and ``scan_phase`` 1.0 ns of the 2.5 ns of ``clk_test``. Each budget
is taken against the clock at the registers, which the shift clocks reach
340 to 390 ps after the ``clk_test`` port at SS and 215 to 249 ps after it
at FF (``make targets`` on the eco layout). The divider's registers see
``clk_test`` 26 ps after the port at SS in the full sign-off run. The
windows below hold at both corners.

==================  ========================  ================================  ====================================
Port                Clock in the constraints  Budget (max, min)                 Window at the tester, from ``E``
==================  ========================  ================================  ====================================
``scan_in[k]``      ``clk_shift<k/4>``        4.0 ns and 0 ns input delay       change from 0.4 ns to 4.2 ns
``scan_out[k]``     ``clk_shift<k/4>``        4.0 ns and 0 ns output delay      strobe from 6.4 ns to 10.0 ns
``scan_phase``      ``clk_test``              1.0 ns and 0 ns output delay      strobe from 1.6 ns to 2.5 ns
==================  ========================  ================================  ====================================

For ``scan_phase``, ``E`` is every rising edge of ``clk_test``. In the
routed timing of the ``shift`` mode (``make timing`` on release 1.3's
layout), ``scan_phase`` is valid 240 ps after the edge at SS, well inside
its budget.

In capture the ``func`` constraints time ``scan_en``, ``scan_in``,
``scan_out`` and ``scan_phase`` with 500 ps each against ``clk_core``. The
procedures below change ``scan_en`` only while every clock is stopped, which
gives it far more time than that.

Load and unload
~~~~~~~~~~~~~~~

Each round of four ``clk_test`` cycles shifts every chain by one flop. The
longest chain has 705 flops, so 705 rounds (2,820 ``clk_test`` cycles, or
7.05 us) load a new pattern into every chain and unload the one before it
at the same time.

After a capture, ``scan_out[k]`` already shows the last flop of chain ``k``
before the first shift edge. Strobe it once after entering shift and before
edge ``E`` of its group, and then once in each window after an edge of its
group. For a chain of ``L`` flops, the strobe after the ``j``-th edge of
the group shows the flop at position ``L - j``, counted from ``scan_in`` as
in the flop table. A chain shorter than 705 flops gets more shifts than it
has flops, so pad the start of its load with as many bits as it is short.
Those bits leave it at the end of the unload, after its captured bits.

A bit given at ``scan_in[k]`` reaches ``scan_out[k]`` after as many shifts
of the group as the chain has flops. It arrives unchanged on a chain of
polarity ``true`` and inverted on a chain of polarity ``inverted``. A
flop's own output after a capture is the complement of its ``D`` input,
and it reaches ``scan_out`` through the inversions that the flop table
lists for it.

Procedures
----------

Start of a session
~~~~~~~~~~~~~~~~~~

The divider's counter has no reset. Give ``clk_test`` at least one rising
edge while ``test_mode`` is low, so that ``scan_phase`` reads 0, and then
stop ``clk_test`` low. Hold both resets high (released) through shift and
capture, as the scan shift simulation did in shift.

Entering shift
~~~~~~~~~~~~~~

1. Stop ``clk_core``, ``clk_ring`` and ``clk_test`` in the low state.
2. Raise ``test_mode``, unless it is already high.
3. Raise ``scan_en``.
4. Check that ``scan_phase`` reads 0.
5. Run ``clk_test`` in whole rounds of four cycles.

You may enter shift after any cycle of functional operation, with the
functional inputs at any value. Shift leaves every register, the reset
synchronizers included, in an arbitrary state. The design's assertions
are held off from the first clock edge with ``scan_en`` high until each
domain's reset has acted. To return to functional operation,
stop every clock low, lower ``scan_en`` and ``test_mode``, and apply both
resets with the clocks running, as the integration notes require
(Integration notes, Resets), before you use any port.

Each group's clock mux switches from its capture clock to its shift clock
when ``test_mode`` and ``scan_en`` are both high. It never sees a high input
at that moment, because every clock is low, so no flop gets a short or an
extra pulse. ``scan_en`` also opens every clock gate below the muxes, and
it holds the enables of all ten memories low, so no memory is read or
written in shift.

Leaving shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Stop ``clk_test`` low after a whole round, so that ``scan_phase`` reads
   0 again.
2. Lower ``scan_en``, with every clock low. ``test_mode`` stays high.
3. Give one rising edge of ``clk_core`` to capture into the flops of the
   core, or one of ``clk_ring`` to capture into the ring client's flops.
   Return the clock low.
4. Enter shift again as above and unload while loading the next pattern.

In capture every group's clock mux passes ``clk_core`` and the ring
client's mux passes ``clk_ring``. The chain table lists the capture clock
of every flop. The ring client's 108 flops and the two flops of the ring
reset synchronizer (on chain 0, at positions 16 to 128 with three other
flops among them, in the current layout)
capture on ``clk_ring``, and every other flop on
``clk_core``. Pulse one of the two clocks at a time, because the
constraints time the crossings between them only as asynchronous paths. With ``scan_en`` low, the clock gates follow the
functional enables held in the chains, so a gated register captures only if
its enable flop was loaded to enable it. The memories are enabled again as
well, and a capture edge reads or writes one wherever the loaded state asks
for it. Their read data is not controlled by the chains.

Chain table
-----------

``make views`` writes the chain description with the other hand-off views.
You can also build it alone with ``make build/views/scan/chains.txt``. It is
generated from the routed database (``build/eco/mts_sorter.odb``), which it
traces chain by chain from ``scan_out[k]`` back to ``scan_in[k]``, through
every buffer, inverter and scan flop on the way. It holds each traced chain
to the chain list of the scan stitch, and checks that every flop of a
chain shifts on the chain's own group clock. It fails on any difference and
on any cell or connection it cannot follow.

===========================================  ============================================================
File                                         Contents
===========================================  ============================================================
``build/views/scan/chains.txt``              table of the sixteen chains
``build/views/scan/chains.csv``              the same table in CSV, with the count of buffers and of each kind of inversion
``build/views/scan/chain_flops.csv``         every flop by chain and position, with its cell, shift and
                                             capture clock, and the inversions before its ``SI`` pin and
                                             after its output
``build/views/scan/scan_chains.txt``         the chain list of the scan stitch, in shift order from ``scan_in``
===========================================  ============================================================

Each chain's row gives its ports, its shift clock and group, its length,
the number of inverting stages from ``scan_in`` to ``scan_out`` (one per
scan flop and one per inverter), the resulting polarity, its first and last
flop and its capture clocks. The tables name each flop as the netlist does,
while the chain list escapes the brackets in a name with a backslash. The head
of each file names the script and the inputs it was generated from, on a
line marked ``#`` in the CSV files.

Verification
------------

The scan shift simulation (``make scan-shift``) runs the routed netlist of
the ECO's final layout at zero delay, with the kit's models of the combinational
cells and the project's own models of the scan flop and the clock gate, and
checks every chain in full. Before it simulates, it traces every link of the
netlist's chains against the chain list. It then runs twice, once with every
register unknown at the start and once with a random start, and both runs
must pass. The toggle rates for the shift window drop come from the second,
since an unknown flop unloads without a toggle. Its latest run, on the
final layout of release 1.4 (commit 685d3ed), gave these results
(``build/eco2/final/scan_shift.log``).

==========================================  ==================================================
Item                                        Result
==========================================  ==================================================
Links traced against the chain list          11,296, through 563 buffers and inverters
Chains                                      16 of 16 pass in both runs, 726 to 732 bits checked each, no mismatch
Scan flops                                  11,280
Shifts per group                            1,434 (twice the longest chain plus 16), seed 1
Toggle rate by group, random start          0.570, 0.547, 0.542, 0.551
``scan_phase`` before every edge             the group of that edge, at all 5,736 edges
``scan_out`` moves outside its window        none
==========================================  ==================================================

The simulation starts with every clock running and both resets asserted,
releases the resets, stops every clock low, raises ``test_mode`` and then
``scan_en``, and shifts. At each of these steps it checks that every clock
is low.
The chain description traces the routed database on its own and finds the
same chains.

``make timing`` on release 1.4's layout, one corner a session, gave the
``shift`` mode a setup WNS of 966.3 ps at SS and a hold WNS of 5.1 ps at
FF with the router's extraction, and sign-off gave 966.3 ps and 4.7 ps
(release run of commit b9c4e4e). ``make shift-ir`` in that release run
found at most 0.764% static drop in any 2.5 ns stagger window (group 1,
VSS, at 1.25 times the window's power) against 3%.

The following were not run:

- No ATPG was run, and no capture pattern exists. Fault coverage is not
  known.
- No simulation leaves shift or captures. The capture steps above follow
  from the RTL and the constraints only.
- The shift simulation has no timing. The windows at the tester rest on
  static timing alone.
- No simulation captures on ``clk_ring``, and none checks the memories in
  capture.
