Runs
====

Each row is one run of the flow or of sign-off that decided something.
Slack is at the SS corner in the ``func`` mode with 5% OCV and the
specification's uncertainty. Placement runs use ideal clocks, and routed
runs the router's extraction. Hold is the worse of SS and FF after the
clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis at depth 6, 8 and 10
     - fd99629
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,544 / 10,603 / 11,630
     - `Window depth <window_depth.rst>`_
   * - placement at depth 8
     - 4787006
     - detailed placement, scan stitched
     - -22.0
     - -122.8
     - -6.8
     - 
     - 
     - 12,238.5
     - `First placement <first_placement.rst>`_
   * - full pass, 1.6 um bump straps every 50 um
     - cecee45
     - eco stage, GDS, full sign-off stopped in the timing audit
     - 21.9
     - 0
     - 3.4
     - 0
     - 0
     - 12,985.4
     - `First full pass <first_full_pass.rst>`_ (static drop 4.95% VDD, 6.12% VSS)
   * - full pass, bump strap pairs every 5.556 um
     - c2d71d0
     - eco stage, GDS, full sign-off
     - 11.1
     - 0
     - 3.1
     - 0
     - 0
     - 12,934.3
     - `First full pass <first_full_pass.rst>`_
   * - full sign-off of the layout above
     - c2d71d0
     - SIGNOFF PASS, both modes
     - 19.4
     - 0
     - 2.5
     - 0
     - 0
     - 12,934
     - `Sign-off <signoff.rst>`_
   * - power and drop on three stretches of the workload
     - 3c7094e
     - sign-off's power and ir checks only
     - 
     - 
     - 
     - 
     - 
     - 
     - `Power window and static drop <power_window.rst>`_
   * - release 1.0 from a clean checkout, release bars
     - 03d3298
     - SIGNOFF PASS, both modes, every own check, views
     - 19.4
     - 0
     - 2.5
     - 0
     - 0
     - 12,934
     - `Releases <release.rst>`_, `Sign-off <signoff.rst>`_
   * - synthesis of the area recovery
     - bee3921
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,727 with macros
     - `Area recovery <area_recovery.rst>`_ (60,290 standard cells, 76,536 before)
   * - first layout of the area recovery
     - bee3921
     - eco stage, GDS; floorplan and scan check failed
     - 15.7
     - 0
     - 3.7
     - 0
     - 0
     - 
     - `Area recovery <area_recovery.rst>`_ (ring client's 108 flops in one tile)
   * - ring client region above the ray state
     - 2857624
     - eco stage, GDS; placement setup WNS -72.3 ps
     - 3.3
     - 0
     - 3.3
     - 0
     - 0
     - 9,742 placed
     - `Area recovery <area_recovery.rst>`_
   * - ring client region in the south-west corner
     - ad64c7f
     - eco stage, GDS; placement setup WNS -44.3 ps
     - 4.6
     - 0
     - 4.3
     - 0
     - 0
     - 9,742 placed
     - `Area recovery <area_recovery.rst>`_
   * - full sign-off of the release 1.1 layout, recorded
     - ad64c7f
     - SIGNOFF OPEN (mutants listed), every own check, views
     - 10.7
     - 0
     - 3.9
     - 0
     - 0
     - 10,186
     - `Sign-off <signoff.rst>`_, `Area recovery <area_recovery.rst>`_
   * - release 1.1 from a clean checkout, release bars
     - 6e8b7fb
     - SIGNOFF FAIL on mutants alone (28 passed), every own check, views
     - 10.7
     - 0
     - 3.9
     - 0
     - 0
     - 10,186
     - `Releases <release.rst>`_, `Mutants <mutants.rst>`_
   * - function checks of the bench of release 1.1.1 (lock, design, bench, gatesim, coverage, mutants) on the build of release 1.1
     - 98f587f
     - all six passed; mutants 26 of 30 and 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - `Mutants <mutants.rst>`_
   * - survivors applied by hand (``make survivors``)
     - 98f587f
     - survivor 19 fails ``lanes``; 3, 15, 25 and 30 pass every run; survivor 15 proved
     - 
     - 
     - 
     - 
     - 
     - 
     - `Mutants <mutants.rst>`_
   * - release 1.1.1 from a clean checkout, release bars
     - 4ed87ac
     - SIGNOFF PASS, both modes, every own check, views
     - 10.7
     - 0
     - 3.9
     - 0
     - 0
     - 10,186
     - `Releases <release.rst>`_, `Mutants <mutants.rst>`_
   * - release 1.2 floorplan, placement density 0.62 (run A)
     - 4765a59 with density 0.62
     - eco stage, GDS
     - 8.2
     - 0
     - 4.8
     - 0
     - 0
     - 10,265
     - `Outline and floorplan of release 1.2 <outline_12.rst>`_ (insertion 329.3 ps, north-east corner empty)
   * - placement density 0.55 (run B), with sign-off's slack, electrical, power and ir checks
     - 4765a59
     - eco stage; those four checks passed
     - 21.6
     - 0
     - 3.2
     - 0
     - 0
     - 
     - `Outline and floorplan of release 1.2 <outline_12.rst>`_ (drop VDD 1.64%, VSS 1.61%)
   * - review fixes: retire pins, ring client region (run C)
     - add0409
     - eco stage, GDS
     - 13.9
     - 0
     - 4.4
     - 0
     - 0
     - 10,211
     - `Outline and floorplan of release 1.2 <outline_12.rst>`_
   * - placement density 0.50 (run D)
     - add0409 with density 0.50
     - eco stage; ``shift`` FF hold missed
     - 7.2
     - 0
     - -22.9
     - 0
     - 0
     - 
     - `Outline and floorplan of release 1.2 <outline_12.rst>`_ (rejected)
   * - retire pins in the east 30 um (run E)
     - add0409 with the retire region narrowed
     - eco stage
     - 8.5
     - 0
     - 3.1
     - 0
     - 0
     - 
     - `Outline and floorplan of release 1.2 <outline_12.rst>`_ (rejected)
   * - full sign-off of the release 1.2 layout, recorded
     - add0409
     - SIGNOFF PASS, 28 passed, every own check, views
     - 21.4
     - 0
     - 2.7
     - 0
     - 0
     - 10,211
     - `Sign-off <signoff.rst>`_, `Releases <release.rst>`_
   * - timing ECO with a hold margin of 5 ps, sign-off's slack and electrical checks
     - add0409 with the margin raised
     - eco stage; worst hold unchanged at 2.71 ps, not kept
     - 21.4
     - 0
     - 2.7
     - 0
     - 0
     - 10,211
     - `Sign-off <signoff.rst>`_
   * - release 1.2 from a clean checkout, release bars
     - 1c58cac
     - SIGNOFF PASS, 29 passed, lock compared, every own check, views
     - 21.4
     - 0
     - 2.7
     - 0
     - 0
     - 10,211
     - `Releases <release.rst>`_
   * - dispatch stall ECO, first layout, full sign-off recorded
     - 524cdcc
     - ECO stages, one repair round; SIGNOFF FAIL on clocks and electrical, release 1.2 PASS
     - 17.2
     - 0
     - 2.8
     - 0
     - 0
     - 10,256
     - `Dispatch stall ECO <eco1.rst>`_
   * - dispatch stall ECO with the clock, test enable and slew fixes
     - 1e2f52e
     - ECO stages, one repair round; sign-off's parasitics, slack and electrical pass, every own check
     - 17.2
     - 0
     - 3.3
     - 0
     - 0
     - 10,252
     - `Dispatch stall ECO <eco1.rst>`_
   * - release 1.3 from a clean checkout, release bars, both levels
     - f03b11c
     - SIGNOFF PASS for ``mts_sorter`` (29 passed) and ``mts_sorter_eco1`` (30 passed), lock compared, every own check, views
     - 17.2
     - 0
     - 3.3
     - 0
     - 0
     - 10,252
     - `Releases <release.rst>`_
   * - spare cell ECO with a 1 ps hold margin
     - uncommitted, before 685d3ed
     - ECO stages, one repair round of 19 cells; sign-off's parasitics, slack and electrical pass, FF hold 1.4 ps
     - 13.5
     - 0
     - 1.4
     - 0
     - 0
     - 
     - `Spare cell ECO <eco2.rst>`_
   * - spare cell ECO, full sign-off recorded
     - 685d3ed
     - ECO stages, one repair round of 29 cells; SIGNOFF PASS for ``mts_sorter_eco2`` (29 passed), every own check, views
     - 13.5
     - 0
     - 4.7
     - 0
     - 0
     - 10,348
     - `Spare cell ECO <eco2.rst>`_
   * - abort disable ECO, full sign-off recorded
     - d601fd1
     - gate table on 18 spares, incremental route, no repair; SIGNOFF PASS for ``mts_sorter_eco3`` (29 passed), every own check and the views, run one by one
     - 13.5
     - 0
     - 4.7
     - 0
     - 0
     - 10,348
     - `Abort disable ECO <eco3.rst>`_
   * - repair release, first layout, pins placed anew
     - de7fa1c
     - release 1.2's stages on the patched sources, spares, one repair round; sign-off's timing passes, scan shift fails on an inverted ``scan_out[10]``
     - 
     - 
     - 
     - 0
     - 0
     - 
     - `Repair release <eco4.rst>`_
   * - repair release, lone scan inverter taken out
     - de7fa1c
     - full sign-off with ``--record``: 29 passed, ``frozen`` failed on 852 pins placed anew
     - 
     - 
     - 
     - 0
     - 0
     - 
     - `Repair release <eco4.rst>`_
   * - repair release, release 1.2's pins, hold ends padded
     - 830d194
     - one repair round with 14 hold pads; SIGNOFF PASS for ``mts_sorter_eco4`` (30 passed) with ``--record``, every own check and the views, run one by one
     - 20.6
     - 0
     - 4.4
     - 0
     - 0
     - 10,414
     - `Repair release <eco4.rst>`_
   * - repair release, hit match and assertion flags mended
     - 0429096
     - new layout of the patched sources, one repair round of 18 cells, no hold pads; SIGNOFF PASS for ``mts_sorter_eco4`` (30 passed, 7 deliberate faults caught) with ``--record``, every own check and the views, run one by one
     - 8.5
     - 0
     - 4.8
     - 0
     - 0
     - 10,361
     - `Repair release <eco4.rst>`_
