Window depth
============

The plan sizes the block with ``WINDOW_DEPTH`` and asks for the depth
between 6 and 10 that comes nearest 50,000 cells once the first synthesis
gives the area. The same trial had to show whether each depth still meets
the sustained rate of 950 beats per 1,000 cycles.

Synthesis was run on the RTL of commit fd99629 at SS with the flow's
synthesis script, once for each depth. Counts include the ten macros.

=====  ===============  =========  ================  ==========================
Depth  Cells            Registers  Area with macros  Workload, beats per kcycle
=====  ===============  =========  ================  ==========================
6      68,795           11,801     16,952 um2        902
7      not synthesized                               961, with slot starvation
8      76,088           12,737     18,011 um2        1000
10     83,034           13,801     19,038 um2        not run
=====  ===============  =========  ================  ==========================

The workload figures come from the bench's ``workload`` run with the RTL
default changed in a scratch copy. At depth 6 the block misses the rate by
48 beats. At depth 7 it reaches 961, but the bench had to hold
``cand_tvalid`` low in the measured window because every slot was busy,
which the workload counts as an error. At depth 8 no beat waited in
10,000 cycles.

Every depth is far above the planned 50,000 cells. The plan's estimate
took 12,000 cells for both lanes and 22,000 for the four contexts. The
placed design at depth 8 has about 19,400 cells in the lanes and 39,200
in the contexts, and 12,800 flip-flops against the 7,000 expected. The
depth nearest 50,000 cells is 6, but it misses the rate, so the RTL keeps
``WINDOW_DEPTH = 8``, the smallest depth that meets it.

Open: the cell count is 52% over the plan's estimate. The requirements
call the cell figures estimates, and the locked size limit of 100,000
cells holds.
