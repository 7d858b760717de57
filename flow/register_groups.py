#!/usr/bin/env python3
# Flip-flops of a netlist by unit and register group
import collections
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: register_groups.py NETLIST OUTPUT")

text = open(sys.argv[1]).read()
cells = re.findall(r"^\s+(\w+)\s+(\\?\S+)\s*\(", text, re.M)
if not cells:
    sys.exit(f"register groups: no cells found in {sys.argv[1]}")

# Fold bit indices, entries and context copies into one group name
groups = collections.Counter()
units = collections.Counter()
for master, name in cells:
    if not re.match(r"(DFF|SDF)", master):
        continue
    name = name.lstrip("\\")
    group = re.sub(r"\$.*", "", name)
    group = re.sub(r"\[\d+\]$", "", group)
    group = re.sub(r"g_context\[\d+\]", "g_context[*]", group)
    group = re.sub(r"g_entry\[\d+\]", "g_entry[*]", group)
    group = re.sub(r"g_(bank_input|stage|write|counter|context_input|lane)\[\d+\]", r"g_\1[*]", group)
    groups[group] += 1
    units[group.split(".")[0]] += 1

# Write units first, then groups by size
total = sum(units.values())
with open(sys.argv[2], "w") as out:
    out.write(f"flops {total}\n\n")
    for unit, count in units.most_common():
        out.write(f"unit {count:6d} {unit}\n")
    out.write("\n")
    for group, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        out.write(f"group {count:6d} {group}\n")
print(f"Register groups: {total} flops in {len(groups)} groups, written to {sys.argv[2]}")
