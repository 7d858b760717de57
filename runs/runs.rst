Runs
====

Each row is one run of the flow or of sign-off that decided something.
Slack is at the SS corner in the ``func`` mode with 5% OCV and the
specification's uncertainty. Placement runs use ideal clocks.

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
