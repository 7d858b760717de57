#!/usr/bin/env python3
"""Apply one survivor of sign-off's mutant draw by hand to a copy of the RTL.

Usage: apply.py NUMBER SOURCE_RTL DESTINATION_RTL

The numbers are those of the draw on the RTL of release 1.1 (runs/mutants.rst). Where the draw names one
instance, the copy adds a parameter that switches the change on in that instance alone. The source folder is
only read.
"""
import os
import shutil
import sys


def edit(folder, name, old, new):
    """Replace a text that must occur exactly once in one file of the copy"""
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        sys.exit(f"{name}: expected one {old!r}, found {text.count(old)}")
    with open(path, 'w') as handle:
        handle.write(text.replace(old, new))


def apply(number, folder):
    """Change the copy in FOLDER as the survivor NUMBER does"""
    if number == '3':
        # u_dispatch.rank: bit 1 of 'd - pointer' stuck at 0, in the rank of context 3 against context 1
        edit(folder, 'mts_dispatch.sv',
             "rank[c] = rank[c] + RANK_W'(emit_valid[d] & (CONTEXT_W'(d - pointer) < CONTEXT_W'(c - pointer)));",
             "rank[c] = rank[c] + RANK_W'(emit_valid[d] & ((((c == 3) && (d == 1)) ? "
             "(CONTEXT_W'(d - pointer) & 2'b01) : CONTEXT_W'(d - pointer)) < CONTEXT_W'(c - pointer)));")
    elif number == '15':
        # u_lane1.g_axis[2].u_slab_add.u_align: value[17] stuck at 1 in 'sticky | value[i]'
        edit(folder, 'mts_shift_sticky.sv', "  parameter int AMOUNT_W = 8\n",
             "  parameter int AMOUNT_W = 8,\n  parameter bit MUTANT = 0\n")
        edit(folder, 'mts_shift_sticky.sv', "sticky = sticky | value[i];",
             "sticky = sticky | ((MUTANT && i == 17) ? 1'b1 : value[i]);")
        edit(folder, 'mts_slab_add.sv', "module mts_slab_add (", "module mts_slab_add #(parameter bit MUTANT = 0) (")
        edit(folder, 'mts_slab_add.sv', "    .AMOUNT_W (5)\n", "    .AMOUNT_W (5),\n    .MUTANT   (MUTANT)\n")
        edit(folder, 'mts_lane.sv', "module mts_lane\n  import mts_pkg::*;\n",
             "module mts_lane\n  import mts_pkg::*;\n#(parameter int LANE = 0)\n")
        edit(folder, 'mts_lane.sv', "    mts_slab_add u_slab_add (",
             "    mts_slab_add #(.MUTANT(LANE == 1 && a == 2)) u_slab_add (")
        edit(folder, 'mts_sorter.sv', "  mts_lane u_lane1 (", "  mts_lane #(.LANE(1)) u_lane1 (")
    elif number == '19':
        # u_slope.g_axis[0].u_diff_align: b_minus_a[6] stuck at 0 in 'a_larger ? a_minus_b : b_minus_a'
        edit(folder, 'mts_rf_add_align.sv', "module mts_rf_add_align (",
             "module mts_rf_add_align #(parameter bit MUTANT = 0) (")
        edit(folder, 'mts_rf_add_align.sv', "assign distance = a_larger ? a_minus_b : b_minus_a;",
             "assign distance = a_larger ? a_minus_b : (MUTANT ? (b_minus_a & 8'hBF) : b_minus_a);")
        edit(folder, 'mts_slope.sv', "    mts_rf_add_align u_diff_align (",
             "    mts_rf_add_align #(.MUTANT(a == 0)) u_diff_align (")
    elif number == '25':
        # u_ray.u_ray_table: 'ce & ~scan_en' stuck at 1
        edit(folder, 'mts_sram_64x256.sv', ".ce_in   (ce & ~scan_en),", ".ce_in   (1'b1),")
    elif number == '30':
        # g_context[2].u_context.settle_mask: bit 0 of the constant inverted in 'settle_mask[window_index[j]] = 1'b1'
        edit(folder, 'mts_context.sv', "        settle_mask[window_index[j]] = 1'b1;",
             "        settle_mask[window_index[j]] = (CONTEXT == 2) ? 1'b0 : 1'b1;")
    else:
        sys.exit(f"no survivor {number} to apply")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    number, source, destination = sys.argv[1:]
    shutil.rmtree(destination, ignore_errors=True)
    shutil.copytree(source, destination)
    apply(number, destination)


if __name__ == '__main__':
    main()
