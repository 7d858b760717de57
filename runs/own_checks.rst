Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately bad
input, to see it fail, and once on the good input. The runs used a scratch
clone of commit ed98446 with copies of the eco, detailed placement, scan
chain and floorplan databases of the first full pass (the eco database gives
the same 316.9 ps core clock insertion). Commands are given as the Makefile
runs them, from the top of the clone, where ``$(LAYOUT)`` is the router's
command line from ``tools/tools.mk`` at 4 threads. RTL and SDC faults were
planted in the clone only and taken out after the run.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - Check
     - Bad input
     - Printed
     - Exit status
   * - Targets, ``MEASURE_STAGE=eco $(LAYOUT) ../bad/measure_targets_300.tcl``
     - Copy of ``flow/measure_targets.tcl`` with ``limit_insertion`` lowered
       from 350.0 to 300.0 ps
     - ``clk_core_insertion_ps  316.9  limit max 300.0  FAIL`` and
       ``Targets: missed clk_core_insertion_ps``
     - 1
   * - Targets, ``MEASURE_STAGE=nosuch $(LAYOUT) flow/measure_targets.tcl``
     - No database (``build/nosuch/mts_sorter.odb``)
     - The router's read error ``build/nosuch/mts_sorter.odb does not
       exist``, raised at line 5 of the script
     - 1
   * - Four-state simulation, ``make -f tools/sim.mk sim-hits-6
       SIM_BUILD=build/four_state``
     - ``rtl/mts_skid.sv`` with ``tail_valid <= 1'b0`` taken out of the
       reset branch, so ``cand_tready`` and ``setup_ready`` stay unknown
       after reset
     - ``[102] BENCH ERROR unknown value on a control output``, then
       ``BENCH FAIL 20 errors`` and ``FAIL  hits-6, see
       build/four_state/hits-6.log``
     - 1 from the recipe, 2 from make
   * - Floorplan check, ``CHECK_STAGE=turned $(LAYOUT)
       flow/check_floorplan.tcl``
     - Placed database with bank ``u_queue.u_bank1.u_macro`` turned from R0
       to MX in place
     - ``FAIL bank u_queue.u_bank1.u_macro in the north row is MX, not R0``
       and ``check FAIL``
     - 1
   * - Floorplan check, ``CHECK_STAGE=moved``
     - Placed database with the ray table moved 20 um east
     - ``FAIL ray table u_ray.u_ray_table.u_macro is not in the north-west
       corner`` and ``FAIL macro u_ray.u_ray_table.u_macro has no keep-out
       of 2.0 um``
     - 1
   * - Floorplan check, ``CHECK_STAGE=detail_place``
     - ``build/scan_chains/scan_chains.txt`` with the tenth flops of chains
       0 and 1 swapped
     - ``FAIL 4 chain links do not follow the listing from scan_in``
       (3 links for two flops swapped within chain 0)
     - 1
   * - Floorplan check, ``CHECK_STAGE=nosuch``
     - No database
     - ``check FAIL: build/nosuch/mts_sorter.odb is missing``
     - 1
   * - Floorplan check, ``CHECK_STAGE=detail_place``, on the main build
       at the commit that fixed the outline
     - ``flow/settings.tcl`` with ``die_width`` raised from 223.02 to
       223.56 um, against the placed design of the frozen outline
     - ``FAIL die 223.020 x 159.300 um differs from the frozen outline
       223.56 x 159.30 um`` and ``check FAIL``
     - 1
   * - Scan shift, ``tclsh tests/scan/scan_shift.tcl build/eco/mts_sorter.v
       CHAINS OUTPUT``, first version
     - Chain list with one flop moved from chain 0 to chain 1 (lengths 799
       and 801)
     - ``SCAN FAIL: chain 0 shift 800 scan_out 1, expected 0`` and
       ``SCAN FAIL: 14 of 16 chains passed``
     - 1
   * - Scan shift, first version
     - Chain list that does not exist
     - ``SCAN FAIL: missing or empty input
       build/scan_chains/no_such_chains.txt``
     - 1
   * - Scan shift, first version
     - Chain list with the tenth flops of chains 0 and 1 swapped, or with
       the first two flops of chain 0 swapped
     - ``SCAN PASS: 16 chains, 12799 flops``
     - 0, **did not fail**
   * - Scan shift, with the chain trace
     - Flops 10 and 20 of chain 0 swapped
     - ``SCAN FAIL: chain 0 flop 10 u_lane1.product_q[28]$_DFF_P_ shifts
       from u_lane1.product_q[9]$_DFF_P_, but the list puts
       u_lane1.product_q[20]$_DFF_P_ before it``, then ``SCAN FAIL: the
       netlist's chains differ from the list at 4 points``
     - 1
   * - Scan shift, with the chain trace
     - Tenth flops of chains 0 and 1 swapped
     - differences at 4 points, chain 0 flops 10 and 11 and chain 1 flops
       10 and 11
     - 1
   * - Scan shift, with the chain trace
     - Flop 10 of chain 0 moved to the end of chain 1
     - ``chain 1 scan_out[1] shifts from
       u_queue.g_bank_input[7].wdata[63]$_DFF_P_, but the list ends with
       u_lane1.product_q[12]$_DFF_P_``, 3 points
     - 1
   * - Scan shift, with the chain trace
     - Netlist copies with an ``assign`` line, cut in half, one extra
       inverter on a scan input, a scan input driven by an AND gate, and
       a scan input left open
     - ``statement not understood``, ``does not hold the module mts_sorter
       alone``, ``chain 0 inverts 807 times from scan_in to scan_out``,
       ``which is no buffer, inverter or scan flop``, ``its SI pin is
       open``
     - 1 each
   * - Bump sources, ``make bump-sources`` (earlier run)
     - Sign-off configuration with one VDD point moved from x 20.744 to
       20.745 um
     - ``Bump sources: signoff/mts_sorter.toml does not hold
       build/pdn/bump_sources.toml``
     - 2 from make
   * - Shift window drop, ``flow/shift_ir.tcl`` (earlier run)
     - Failing scan summary, missing toggle rate, rate of 54.42, wrong flop
       count, missing DEF, ``IR_OUTPUT`` unset, ``IR_LIMIT_PCT=1.0``
     - For example ``Shift IR: toggle rate '54.42' of group 1 is not a share
       of its shifts`` and ``Shift IR: a window's drop at 1.25 times its
       power is above 1.0%``
     - Not recorded
   * - Flow gate, ``GATE_STAGE=scan_chains GATE_MODE=func $(LAYOUT)
       flow/check_gate.tcl``
     - ``set_false_path -hold`` of the functional SDC pointed at
       ``[get_ports scan_phse*]``
     - ``FAIL constraint matches nothing: get_ports scan_phse*`` and
       ``gate FAIL``
     - 1
   * - Floorplan check, retire pins (release 1.2), ``CHECK_STAGE=detail_place
       $(LAYOUT) flow/check_floorplan.tcl``
     - The placed design of run B of release 1.2, whose retire pins lie over
       the north bank row
     - ``pins_checked 1182 misplaced 17`` and ``FAIL port retire_data[0] on
       the north side at 0.50, 1.00 of the die is outside its region``
     - ``check FAIL``
   * - Floorplan check, bump distances (release 1.2), same command in a
       scratch copy
     - The same design with ``bump_offset_x`` at release 1.1's 25 um
     - ``FAIL macro u_queue.u_bank0.u_macro has its nearest VDD bump 30.85
       um from its supply pins, over half the bump pitch``
     - ``check FAIL``
   * - Scan shift simulation and survivor 15 proof (release 1.2)
     - A netlist with one chain link tied to 0, one flop bypassed, two flops
       of the chain list swapped; the proof without its mapping of the
       product
     - Given in ``tools/README.rst`` (Scan shift simulation, Proof of
       survivor 15)
     - 1

Two earlier failures are already recorded in the first placement record.
The scan check found 42 of 51 tiles crowded, and the flow's gate found the
north bank row 12 nm outside the core. The bump source and shift window
failures above come from earlier runs of the same scripts and were not
repeated here. The shift window runs printed their messages, but their
exit status was not kept.

Good inputs
-----------

============================  ============================================  ===========
Check                         Printed                                       Exit status
============================  ============================================  ===========
Targets, eco                  ``Targets: all met``                          0
Four-state, ``sim-hits-6``    ``pass  hits-6``, before and after the plant  0
Floorplan check, placed       ``check PASS``                                0
Scan shift, eco netlist       ``SCAN PASS: 16 chains, 12799 flops``         0
Flow gate, func and shift     ``gate PASS``, 0 empty queries, 0 open pins   0
============================  ============================================  ===========

Findings
--------

The first version of the scan shift simulation did not check the order of
the chain list. Its testbench is given only the chain lengths, and the
script checked only that every scan flop is listed exactly once. A list
with two flops swapped, within a chain or between two chains of the same
length, therefore passed, although a tester that loads patterns by the
list would put them in the wrong flops. The script now reads the whole
netlist, fails on any statement it does not understand, and traces every
link from ``scan_in`` through each flop's ``SI`` pin, through buffers,
delay cells and inverters, to ``scan_out``. On the eco netlist it found
12,815 links that follow the list, through 1,148 buffers and inverters,
and then passed the simulation (394.7 s, most of it the build).

A first RTL plant, with the reset of the ring client's ``byte_index_q``
removed, also failed ``hits-6`` (``ring request to 00 got no response``,
``BENCH FAIL 20 errors``), but not through the unknown-output check. The
unknown counter reaches ``ring_out_valid`` only through ``if`` conditions,
which the simulator takes as false, so the output stays at 0.

The simulator itself exits 0 on ``BENCH FAIL``. The run fails only because
``tools/sim.mk`` requires ``BENCH PASS`` as the last line of the log.

Checks of the dispatch stall ECO
--------------------------------

The floorplan and scan check reads the routed layout and the chain list
named by ``CHECK_CHAINS``. On the ECO's final layout of commit 1e2f52e, run
with release 1.2's chain list (``build/scan_chains/scan_chains.txt``) in
place of the ECO's, it printed::

   FAIL 11180 flops in the chains, but the design has 11220 scan flops
   FAIL 12 chain links do not follow the listing from scan_in
   check FAIL

and exited 1. With the ECO's chain list it printed ``check PASS``.

The LEF comparison (``make lef-check``) failed on its first real input:
the abstract of the ECO's layout, written with the default blockages,
differed from release 1.2's in its routing obstructions. The abstracts are
now written with every used layer blocked whole, and then they are equal.

The scan stage stops if the nearest clock gate of release 1.2 has no
buffered test enable. In a scratch folder, the clock stage's database of
the release 1.3 run was changed so that the nearest gate,
``u_regs.g_counter[6].u_gate.u_cell``, took its test enable from the
``scan_en`` port net in place of ``net4725``, and ``flow/eco1_scan.tcl`` was
run on it. It stopped with its own message::

   Scan ECO: the clock gate u_regs.g_counter\[6\].u_gate.u_cell has no buffered test enable

exited 1 and wrote no database.

The IR picture script (``flow/ir_picture.py``) refuses a map whose run's
record does not give the drawn DEF's checksum. On its first ECO input, in
the release 1.3 run's build, it stopped with ``IR picture:
build/signoff_eco1/ir/VDD.voltage.csv is of DEF da4c94b7, but
build/eco1/final/mts_sorter.def is 9bb4c669``: it had taken the first DEF
that the record names, which for the ECO is release 1.2's (the frozen
reference). It now takes the checksum recorded for the DEF's own path. Given
``build/eco1/route/mts_sorter.def``, which the record does not name, it
printed ``IR picture: build/signoff_eco1/report.json names no checksum for
build/eco1/route/mts_sorter.def`` and exited 1. The ECO's record also names
release 1.2's DEF, so a map drawn on that DEF would not be refused.

Not shown
---------

The bump source and shift window checks were not rerun. The targets were run with the command of the
Makefile's recipe, not through ``make targets``. The gate was shown failing
in ``func`` only, and on no missing database. Only one of the ten bench runs
was made four-state with the plant. No check was given a crash or a
time-out.
