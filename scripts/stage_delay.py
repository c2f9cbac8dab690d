#!/usr/bin/env python3
"""Stage delays of spare cells driving a detour, from a Liberty file's tables."""

import argparse
import re
import sys

# Flow wire model per um at the slow corner, as flow/common.tcl sets it
WIRE_OHMS = 0.44
WIRE_FF = 0.206


def read_cells(path, names):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for name in names:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not match:
            sys.exit(f"stage_delay: no cell {name} in {path}")
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        cells[name] = text[match.end():end]
    return cells


def pin_capacitance(body, pin):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{(.*?)\bcapacitance\s*:\s*([0-9.eE+-]+)' % pin, body, re.S)
    if not match:
        sys.exit(f"stage_delay: no capacitance for pin {pin}")
    return float(match[2])


def block_at(text, start):
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[start + 1:end]
    return text[start + 1:]


def tables(body, output, related):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % output, body)
    if not match:
        sys.exit(f"stage_delay: no output pin {output}")
    pin = block_at(body, match.end() - 1)
    for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', pin):
        arc = block_at(pin, timing.end() - 1)
        if not re.search(r'related_pin\s*:\s*"%s"' % related, arc):
            continue
        found = {}
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r'\s*\(\s*\w+\s*\)\s*\{', arc)
            if not table:
                continue
            text = block_at(arc, table.end() - 1)
            slews = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]+)"', text)[1].split(",")]
            loads = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]+)"', text)[1].split(",")]
            rows = re.search(r'values\s*\((.*?)\)\s*;', text, re.S)[1]
            values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', rows)]
            found[kind] = (slews, loads, values)
        if found:
            return found
    sys.exit(f"stage_delay: no arc {related} to {output}")


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - x) * (1 - y) * values[i][j] + x * (1 - y) * values[i + 1][j]
            + (1 - x) * y * values[i][j + 1] + x * y * values[i + 1][j + 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--slew", type=float, default=0.15, help="input edge in ns")
    parser.add_argument("--ohms", type=float, default=WIRE_OHMS, help="wire resistance per um")
    parser.add_argument("--ff", type=float, default=WIRE_FF, help="wire capacitance per um in fF")
    parser.add_argument("stage", nargs="+",
                        help="CELL:IN:OUT:WIRE_UM:LOAD_CELL/PIN[+LOAD_CELL/PIN...] for each stage")
    args = parser.parse_args()

    stages = [stage.split(":") for stage in args.stage]
    names = {stage[0] for stage in stages}
    names.update(load.split("/")[0] for stage in stages for load in stage[4].split("+"))
    cells = read_cells(args.liberty, sorted(names))

    total = 0.0
    for cell, pin_in, pin_out, length, loads in stages:
        length = float(length)
        pins = sum(pin_capacitance(cells[load.split("/")[0]], load.split("/")[1]) for load in loads.split("+"))
        load = pins + args.ff * length / 1000.0
        arcs = tables(cells[cell], pin_out, pin_in)
        gate = max(lookup(table, args.slew, load) for table in arcs.values())
        wire = 0.4 * args.ohms * args.ff * length * length * 1e-6
        total += gate + wire
        print(f"{cell} {pin_in}->{pin_out}: {length:.0f} um, {load * 1000:.1f} fF, "
              f"gate {gate:.3f} ns, wire {wire * 1000:.0f} ps")
    print(f"total {total:.3f} ns")


if __name__ == "__main__":
    main()
