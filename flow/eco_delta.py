#!/usr/bin/env python3
"""Logic delta of a functional ECO."""

import argparse
import glob
import os
import re
import sys

OUTPUT_PINS = None


def read_pin_directions(lef_folder):
    directions = {}
    for path in sorted(glob.glob(os.path.join(lef_folder, "*.lef"))):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            for name in re.split(r"[\s,]+", re.sub(r"\[[^\]]*\]", "", statement.split(None, 1)[1]).strip()):
                if name:
                    ports.add(plain_name(name))
            continue
        if keyword in ("wire", "assign"):
            if keyword == "assign":
                raise SystemExit(f"ECO delta: {path} holds an assign, which this script does not follow: {statement}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"ECO delta: unparsed statement in {path}: {statement[:120]}")
        master, name, pins_text = match.group(1), plain_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins_text):
            if net.strip():
                pins[pin] = plain_name(net)
        instances[name] = (master, pins)
    return instances, ports


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--description", required=True, help="cut points and clock joins of the ECO")
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--output", required=True, help="Tcl file of the delta")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.lef_folder)
    new_instances, new_ports = read_netlist(arguments.new)
    start_instances, start_ports = read_netlist(arguments.start)
    print(f"ECO delta: {len(new_instances)} cells in the patched netlist, {len(start_instances)} in the start")

    def outputs(master):
        if master not in directions:
            raise SystemExit(f"ECO delta: no LEF for {master}")
        return {pin for pin, direction in directions[master].items() if direction == "OUTPUT"}

    # Read the ECO's cut points and clock joins
    cuts = {}
    clock_joins = []
    for line in open(arguments.description):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cut":
            pattern, register, pin = words[1], words[2], words[3]
            cuts[pattern] = (register, pin)
        elif words[0] == "clock":
            clock_joins.append((words[1], words[2]))
        else:
            raise SystemExit(f"ECO delta: unknown line in {arguments.description}: {line.strip()}")

    def cut_of(net):
        for pattern, (register, pin) in cuts.items():
            match = re.fullmatch(pattern, net)
            if match:
                return match.expand(register), pin
        return None

    # Drivers and loads of the patched netlist
    driver = {}
    for name, (master, pins) in new_instances.items():
        for pin in outputs(master):
            if pin in pins:
                driver[pins[pin]] = (name, pin)

    registers = {name for name, (master, _) in new_instances.items() if is_register(master)}
    added_registers = sorted(name for name in registers if name not in start_instances)
    missing = sorted(name for name, (master, _) in start_instances.items()
                     if is_register(master) and name not in new_instances)
    if missing:
        raise SystemExit(f"ECO delta: {len(missing)} start registers are not in the patched netlist, such as {missing[:3]}")
    for name in registers - set(added_registers):
        if not is_register(start_instances[name][0]):
            raise SystemExit(f"ECO delta: {name} is a register only in the patched netlist")
    print(f"ECO delta: {len(added_registers)} registers added")

    # Find the start registers whose next state reads an added register
    reaches = {}

    def reaches_added(net):
        if net in reaches:
            return reaches[net]
        reaches[net] = False
        if cut_of(net) or net not in driver:
            return False
        name, _ = driver[net]
        master, pins = new_instances[name]
        if name in registers:
            reaches[net] = name in added_registers
            return reaches[net]
        result = any(reaches_added(pins[pin]) for pin in pins if pin not in outputs(master))
        reaches[net] = result
        return result

    sys.setrecursionlimit(100000)
    changed = []
    for name in sorted(registers - set(added_registers)):
        master, pins = new_instances[name]
        for pin, net in pins.items():
            if pin in outputs(master) or pin == "CLK":
                continue
            if reaches_added(net):
                changed.append((name, pin))
    print(f"ECO delta: {len(changed)} register inputs of the start read an added register")

    # Copy the fan-in cones of the added registers and the changed inputs
    copied = {}
    tokens = {}

    def token(net):
        if net in tokens:
            return tokens[net]
        cut = cut_of(net)
        if cut:
            register, pin = cut
            if register not in start_instances or pin not in start_instances[register][1]:
                raise SystemExit(f"ECO delta: cut {net} names {register}/{pin}, which the start lacks")
            result = ["input", register, pin]
        elif net in new_ports:
            if net not in start_ports:
                raise SystemExit(f"ECO delta: port {net} is not a port of the start")
            result = ["port", net]
        elif net not in driver:
            raise SystemExit(f"ECO delta: net {net} has no driver in the patched netlist")
        else:
            name, pin = driver[net]
            if name in registers and name not in added_registers:
                result = ["output", name, pin]
            else:
                result = ["new", "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")]
                copy(name)
        tokens[net] = result
        return result

    def copy(name):
        if name in copied:
            return
        master, pins = new_instances[name]
        copied[name] = None
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and name in registers:
                continue
            connections.append([pin, token(net)])
        copied[name] = (master, connections)

    for name in added_registers:
        copy(name)
    reconnect = []
    for name, pin in changed:
        reconnect.append([name, pin, token(new_instances[name][1][pin])])

    # Clock pins of the added registers
    clock_pins = []
    for name in added_registers:
        master, pins = new_instances[name]
        net = pins["CLK"]
        source = driver.get(net)
        if source and source[0] in added_registers:
            clock_pins.append([name, "gated", source[0]])
            continue
        joins = [reference for pattern, reference in clock_joins if re.fullmatch(pattern, name)]
        if len(joins) != 1:
            raise SystemExit(f"ECO delta: {name} needs exactly one clock join, has {joins}")
        reference = joins[0]
        if reference.startswith("group:"):
            clock_pins.append([name, "group", reference.split(":", 1)[1]])
            continue
        if reference not in new_instances or new_instances[reference][1].get("CLK") != net:
            raise SystemExit(f"ECO delta: {name} and its clock join {reference} have different clocks")
        clock_pins.append([name, "join", reference])

    # Write the delta
    def tcl(words):
        return "{" + " ".join(tcl(word) if isinstance(word, list) else "{" + word + "}" for word in words) + "}"

    kinds = {}
    for name, (master, _) in copied.items():
        kind = re.sub(r"_ASAP7.*", "", master)
        kind = re.sub(r"x[0-9p]+(f)?$", "", kind)
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(arguments.output, "w") as out:
        out.write(f"# Generated by flow/eco_delta.py from {arguments.new} and {arguments.start}\n")
        out.write("set eco_cells {\n")
        for name in sorted(copied):
            master, connections = copied[name]
            cell_name = name if name in registers else "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
            out.write("  " + tcl([cell_name, master, connections]) + "\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for entry in reconnect:
            out.write("  " + tcl(entry) + "\n")
        out.write("}\n")
        out.write("set eco_clock_pins {\n")
        for entry in clock_pins:
            out.write("  " + tcl(entry) + "\n")
        out.write("}\n")
    with open(arguments.report, "w") as out:
        out.write(f"cells {len(copied)}\n")
        out.write(f"registers_added {len(added_registers)}\n")
        out.write(f"register_inputs_changed {len(changed)}\n")
        for kind in sorted(kinds):
            out.write(f"kind {kind} {kinds[kind]}\n")
        for name in added_registers:
            out.write(f"register {name} {new_instances[name][0]}\n")
        for name, pin in changed:
            out.write(f"changed {name} {pin}\n")
    print(f"ECO delta: {len(copied)} cells to add, {len(reconnect)} pins to reconnect, written to {arguments.output}")


if __name__ == "__main__":
    main()
