#!/usr/bin/env python3
"""Icarus-readable copy of the kit's standard-cell Verilog, written at run time."""

import argparse
import os
import re
import sys

KIT_DIR = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--only", nargs="*", help="modules to keep (default: every cell)")
    parser.add_argument("--q-delay", type=float, default=0.0,
                        help="delay in ns on the outputs of every flip-flop")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("scan_shift_cells: PDK_ROOT is not set")
    cells_path = os.path.join(pdk_root, KIT_DIR, "sg13g2_stdcell.v")
    udp_path = os.path.join(pdk_root, KIT_DIR, "sg13g2_udp.v")
    for path in (cells_path, udp_path):
        if not os.path.isfile(path):
            sys.exit(f"scan_shift_cells: {path} is missing")

    with open(cells_path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M)
    bodies = re.findall(r"^module\s+\w+.*?^endmodule", text, flags=re.S | re.M)
    if not bodies:
        sys.exit(f"scan_shift_cells: no module in {cells_path}")

    wanted = set(args.only) if args.only else None
    if wanted and not wanted <= set(modules):
        sys.exit("scan_shift_cells: not in the kit: " + " ".join(sorted(wanted - set(modules))))

    kept = []
    flops = 0
    for name, body in zip(modules, bodies):
        if wanted and name not in wanted:
            continue

        # Icarus rejects ifnone on edge paths, and the timing checks carry
        # the delayed copies of the inputs, so the whole specify block goes
        # and every delayed_X becomes X.
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        body = re.sub(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\s*$", "", body, flags=re.M)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        if "delayed_" in body:
            sys.exit(f"scan_shift_cells: {name} still uses a delayed input")

        # Without a clock-to-output delay a flop behind a clock gate samples
        # its neighbour's new value in the same time step.
        if args.q_delay > 0 and re.search(r"\bihp_dff", body):
            body, count = re.subn(r"\b(buf|not)\s*\((Q|Q_N)\s*,",
                                  rf"\1 #{args.q_delay} (\2,", body)
            if count == 0:
                sys.exit(f"scan_shift_cells: no Q output found in {name}")
            flops += 1
        kept.append(body)

    with open(udp_path) as handle:
        udp = handle.read()
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write(udp)
        handle.write("\n`celldefine\n")
        handle.write("\n\n".join(kept))
        handle.write("\n`endcelldefine\n")
    print(f"scan_shift_cells: {len(kept)} cells from {cells_path}"
          + (f", {flops} flip-flops with a {args.q_delay} ns output delay" if flops else ""))


if __name__ == "__main__":
    main()
