#!/usr/bin/env python3
"""Write the deliberate faults of the repair level, each a patch of eco/fault_repair/rtl.patch."""

import difflib
import sys

SOURCE = "eco/fault_repair/rtl.patch"

# Each fault takes one mend out of the repair, as a change of one added line of the RTL patch
FAULTS = [
    ("retire_before_dispatch", "a retire no longer waits for its ray's entries on the dispatch ports",
     "+  assign ret_clear = ret_valid & ~ret_offered;",
     "+  assign ret_clear = ret_valid;"),
    ("lapsed_abort", "an abort needs a free retire register again and lapses while it is busy",
     "+  assign abort_hit = hit_below_threshold & ~emit_has_window & (reading | (done & evicted));",
     "+  assign abort_hit = hit_below_threshold & ~emit_has_window & retire_open & (reading | (done & evicted));"),
    ("tiny_to_zero", "every tiny result becomes zero whatever its rounding direction",
     "+    if (empty | (tiny & ~away)) begin",
     "+    if (empty | tiny) begin"),
    ("shift_assertion", "the first context assertion is judged in shift again",
     "+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shift_unreset !== 1'b0) ~take_valid",
     "+  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~take_valid"),
    ("unreset_assertion", "the first context assertion is judged again as soon as scan_en falls, before the core reset has acted",
     "+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shift_unreset !== 1'b0) ~take_valid",
     "+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) ~take_valid"),
    ("finished_emit_hits", "the emit part takes hits for a ray that has finished sorting and waits for its retire",
     "+      emit_match[p] = hit_valid[p] & emit_any & ",
     "+      emit_match[p] = hit_valid[p] & emit_hold & "),
    ("finished_window_hits", "the window takes hits for a ray that has finished sorting and waits for its retire",
     "+  assign window_sorting = reading | (done & (window_any | evicted));",
     "+  assign window_sorting = reading | done;"),
]

lines = open(SOURCE).read().splitlines(keepends=True)
for name, what, old, new in FAULTS:
    hits = [i for i, line in enumerate(lines) if line.startswith(old)]
    if len(hits) != 1:
        sys.exit(f"faults: {len(hits)} lines of {SOURCE} start with {old!r}")
    changed = list(lines)
    changed[hits[0]] = changed[hits[0]].replace(old, new, 1)
    diff = difflib.unified_diff(lines, changed, "a/" + SOURCE, "b/" + SOURCE, n=3)
    with open(f"tests/faults/{name}.patch", "w") as out:
        out.write(f"deliberate test bug: {what}\n\n")
        out.writelines(diff)
    print(f"faults: wrote tests/faults/{name}.patch")
