#!/usr/bin/env python3
"""Scan shift simulation of the placed netlist through every chain, in Icarus."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT_SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
KIT_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
PERIOD_NS = 40
SNAPSHOTS = 24
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1_q(\[\d+\])?\$")

problems = []


def problem(text):
    problems.append(text)
    print(f"scan_shift: FAIL {text}")


def stop(text):
    print(f"scan_shift: {text}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# Flow report
def read_report(path):
    chains = []
    declared = None
    moves = []
    with open(path) as handle:
        for line in handle:
            # A chain end moved after stitching, from any chain of its clock
            match = re.match(r"(\S+) reordered: (\S+) moved to the end", line)
            if match:
                moves.append((match[1], match[2].replace("\\", "")))
                continue
            match = re.match(r"Number of chains: (\d+)", line)
            if match:
                declared = int(match[1])
                continue
            match = re.match(r"Scan chain '(\S+)' has (\d+) cells", line)
            if match:
                chains.append({"name": match[1], "length": int(match[2]), "flops": []})
                continue
            match = re.match(r"\s+(\S+)(\s+\(\w+, \w+\))?\s*$", line)
            if match and chains:
                chains[-1]["flops"].append(match[1].replace("\\", ""))
    if declared is None or not chains:
        stop(f"{path} lists no scan chain")
    if declared != len(chains):
        stop(f"{path} declares {declared} chains and lists {len(chains)}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            stop(f"{path}: {chain['name']} has {chain['length']} cells but lists {len(chain['flops'])}")
    for name, flop in moves:
        target = next((chain for chain in chains if chain["name"] == name), None)
        source = next((chain for chain in chains if flop in chain["flops"]), None)
        if target is None or source is None:
            stop(f"{path}: {name} takes {flop}, which the report does not list")
        source["flops"].remove(flop)
        target["flops"].append(flop)
    return chains


# Cell outputs from the kit's Verilog
def read_cell_outputs(path):
    outputs = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        names = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", match[2], re.M):
            names.update(name.strip() for name in declaration.split(","))
        outputs[match[1]] = names
    return outputs


# Netlist as OpenROAD writes it: one flat module, named pin connections
def net_name(token):
    token = token.strip()
    return token + " " if token.startswith("\\") else token


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        stop(f"no module {top} in {path}")
    body = match[1]

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = int(match[2]) - int(match[3]) + 1 if match[2] else 1
        for name in match[4].split(","):
            ports[name.strip()] = (match[1], width)

    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
        assigns.setdefault(net_name(match[1]), []).append(net_name(match[2]))

    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^\s()]*)\s*\)", re.S)
    for match in statement.finditer(body):
        if match[1] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in connection.findall(match[3])}
        instances[net_name(match[2]).strip().lstrip("\\")] = (match[1], pins)
    return ports, assigns, instances


class Netlist:
    def __init__(self, ports, assigns, instances, cell_outputs):
        self.ports = ports
        self.assigns = assigns
        self.instances = instances
        self.drivers = {}
        self.unknown_cells = set()
        for name, (cell, pins) in instances.items():
            if cell not in cell_outputs:
                self.unknown_cells.add(cell)
                continue
            for pin, net in pins.items():
                if pin in cell_outputs[cell]:
                    self.drivers.setdefault(net, []).append((name, pin))
        for lhs, sources in assigns.items():
            for source in sources:
                self.drivers.setdefault(lhs, []).append(("assign", source))

    def port_bit(self, net):
        match = re.match(r"(\w+)\[(\d+)\]$", net)
        name = match[1] if match else net
        return name if name in self.ports else None

    # Follow buffers, inverters and assigns back to a flop, gate or port
    def source(self, net):
        inversions = 0
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if not drivers:
                port = self.port_bit(net.strip())
                if port and self.ports[port][0] == "input":
                    return ("port", net.strip(), inversions)
                return ("undriven", net.strip(), inversions)
            if len(drivers) > 1:
                return ("multiple", net.strip(), drivers)
            instance, pin = drivers[0]
            if instance == "assign":
                net = pin
                continue
            cell = self.instances[instance][0]
            if re.match(r"sg13g2_(buf|dlygate\w*|inv)_", cell):
                inversions += cell.startswith("sg13g2_inv_")
                net = self.instances[instance][1]["A"]
                continue
            return ("cell", instance, pin, inversions)
        return ("loop", net.strip(), inversions)


def describe(found):
    if found[0] == "multiple":
        names = ", ".join(f"{instance} ({pin})" if instance != "assign" else f"assign from {pin.strip()}"
                          for instance, pin in found[2])
        return f"net {found[1]} has {len(found[2])} drivers: {names}"
    if found[0] == "cell":
        return f"{found[1]} pin {found[2]}" + (f" through {found[3]} inverters" if found[3] else "")
    return f"{found[0]} net {found[1]}"


def clock_root(netlist, net):
    for _ in range(100):
        found = netlist.source(net)
        if found[0] == "port":
            return found[1]
        if found[0] == "cell" and netlist.instances[found[1]][0].startswith("sg13g2_slgcp"):
            net = netlist.instances[found[1]][1]["CLK"]
            continue
        return describe(found)
    return "clock loop"


# Structure: every chain traced from its scan_out port back to scan_in, then
# held against the report. The flow may reorder a chain after writing the
# report, so an order that differs is only noted.
def trace_chains(report, netlist):
    # Spare flops stay out of the chains until a change list puts them in,
    # and the report then lists them
    listed = {flop for chain in report for flop in chain["flops"]}
    scan_cells = {name for name, (cell, pins) in netlist.instances.items()
                  if "SCD" in pins and (not name.startswith("spare_g") or name in listed)}
    plain = sorted(name for name, (cell, pins) in netlist.instances.items()
                   if "CLK" in pins and "SCD" not in pins and not cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp"))
                   and cell not in netlist.unknown_cells)
    if plain:
        problem(f"{len(plain)} registers are not scan flops, first {plain[0]}")
    report_chain = {flop: chain["name"] for chain in report for flop in chain["flops"]}

    chains = []
    for bit in range(netlist.ports["scan_out"][1]):
        port = f"scan_out[{bit}]"
        found = netlist.source(port)

        # A second driver is failed, and the chain behind the flop driver is
        # still simulated, so that the port shows what it does
        if found[0] == "multiple":
            problem(f"{port}: {describe(found)}")
            for instance, pin in found[2]:
                candidate = netlist.source(pin) if instance == "assign" else ("cell", instance, pin, 0)
                if candidate[0] == "cell" and candidate[1] in scan_cells:
                    found = candidate
        if found[0] != "cell" or found[1] not in scan_cells:
            if found[0] != "multiple":
                problem(f"{port} is driven by {describe(found)}, not a scan flop")
            continue
        if found[3]:
            problem(f"{port} is driven through {found[3]} inverters")

        flops = []
        in_bit = None
        instance = found[1]
        while instance not in flops:
            flops.append(instance)
            found = netlist.source(netlist.instances[instance][1]["SCD"])
            if found[0] == "cell" and found[1] in scan_cells and not found[3]:
                instance = found[1]
                continue
            match = re.match(r"scan_in\[(\d+)\]$", found[1]) if found[0] == "port" else None
            if match and not found[2]:
                in_bit = int(match[1])
            else:
                problem(f"{port}: the chain breaks at {instance}, whose scan input comes from {describe(found)}")
            break
        else:
            problem(f"{port}: the chain loops at {instance}")
        flops.reverse()

        names = [report_chain[flop] for flop in flops if flop in report_chain]
        name = max(set(names), key=names.count) if names else port
        chains.append({"name": name, "in_bit": in_bit, "out_bit": bit, "flops": flops})

    # Against the report
    traced = set()
    for chain in chains:
        traced.update(chain["flops"])
        planned = next((item["flops"] for item in report if item["name"] == chain["name"]), [])
        if len(chain["flops"]) != len(planned):
            problem(f"{chain['name']}: {len(chain['flops'])} flops in the netlist, {len(planned)} in the report")
        extra = [flop for flop in chain["flops"] if flop not in set(planned)]
        if extra:
            problem(f"{chain['name']}: {len(extra)} flops that the report does not list here, first {extra[0]}")
        if not extra and len(chain["flops"]) == len(planned) and chain["flops"] != planned:
            moved = [position for position, flop in enumerate(chain["flops"]) if planned[position] != flop]
            listed = ", ".join(f"{position} {chain['flops'][position]}" for position in moved[:4])
            print(f"scan_shift: note: {chain['name']} differs from the report's order at "
                  f"{len(moved)} positions: {listed}")
    for item in report:
        if item["name"] not in {chain["name"] for chain in chains}:
            problem(f"{item['name']} of the report is not found at any scan_out port")
    unchained = sorted(scan_cells - traced)
    if unchained:
        problem(f"scan flops in no chain: {len(unchained)}, first {unchained[0]}")
    names = [chain["name"] for chain in chains]
    if len(names) != len(set(names)):
        problem("two scan_out ports end chains of the same report chain")
    used = [chain["in_bit"] for chain in chains if chain["in_bit"] is not None]
    if len(used) != len(set(used)):
        problem("two chains start at the same scan_in port")

    # Scan enable and clock of every flop
    enables = [flop for flop in scan_cells
               if netlist.source(netlist.instances[flop][1]["SCE"])[:3] != ("port", "scan_en", 0)]
    if enables:
        problem(f"{len(enables)} scan flops do not take scan_en straight from its port, first {sorted(enables)[0]}")
    for chain in chains:
        clocks = {clock_root(netlist, netlist.instances[flop][1]["CLK"]) for flop in chain["flops"]}
        chain["clock"] = " ".join(sorted(clocks))
        if len(clocks) != 1:
            problem(f"{chain['name']} mixes clocks: {chain['clock']}")
        if SYNC_FIRST_STAGE.search(chain["flops"][-1]):
            print(f"scan_shift: note: {chain['name']} ends on {chain['flops'][-1]}, a synchronizer's first stage")
    return chains


def write_testbench(path, netlist, chains, total, snapshot_first, dump_path, pattern_path, top):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "",
             "  reg shift_clock = 1'b0;"]
    fixed = {"clk_core": None, "clk_fab": None}
    connections = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in fixed:
            connections.append(f".{name}(shift_clock)")
            continue
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {width}'d0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {top} dut ({', '.join(connections)});", "",
              f"  reg [7:0] pattern [0:{total - 1}];",
              "  integer dump;",
              "  integer cycle;", "",
              f"  always #{PERIOD_NS // 2} shift_clock = ~shift_clock;", ""]

    lines.append("  task snapshot;")
    lines.append("    begin")
    for chain in chains:
        lines.append(f'      $fwrite(dump, "S %0d {chain["out_bit"]} ", cycle);')
        for flop in chain["flops"]:
            lines.append(f'      $fwrite(dump, "%b", dut.\\{flop} .Q);')
        lines.append('      $fwrite(dump, "\\n");')
    lines.append("    end")
    lines.append("  endtask")
    lines += ["",
              "  initial begin",
              f'    $readmemb("{pattern_path}", pattern);',
              f'    dump = $fopen("{dump_path}", "w");',
              "    scan_mode = 1'b1;",
              "    scan_en = 1'b1;",
              "    rst_core_n = 1'b0;",
              "    rst_fab_n = 1'b0;",
              "    repeat (2) @(negedge shift_clock);",
              "    rst_core_n = 1'b1;",
              "    rst_fab_n = 1'b1;",
              "    @(negedge shift_clock);",
              "    scan_in = pattern[0];",
              f"    for (cycle = 1; cycle <= {total}; cycle = cycle + 1) begin",
              "      @(negedge shift_clock);",
              '      $fwrite(dump, "O %0d %b\\n", cycle, scan_out);',
              f"      if (cycle >= {snapshot_first} && cycle < {snapshot_first + SNAPSHOTS})",
              "        snapshot;",
              f"      if (cycle < {total})",
              "        scan_in = pattern[cycle];",
              "    end",
              "    $fclose(dump);",
              '    $display("scan_shift: simulation done");',
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log_path, limit):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} did not finish in {limit} s, see {log_path}")
    return status, time.time() - start


def bits_to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit == "1":
            value |= 1 << index
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="ragwort_dis")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            stop(f"{tool} is not installed")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        stop("PDK_ROOT is not set")
    for path in [args.netlist, args.report, os.path.join(pdk_root, KIT_CELLS)] + \
            [os.path.join(pdk_root, KIT_SRAM, model) for model in SRAM_MODELS]:
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))

    # Structure
    report = read_report(args.report)
    cell_outputs = read_cell_outputs(os.path.join(pdk_root, KIT_CELLS))
    ports, assigns, instances = read_netlist(args.netlist, args.top)
    netlist = Netlist(ports, assigns, instances, cell_outputs)
    macros = sorted(cell for cell in netlist.unknown_cells)
    if any(not cell.startswith("RM_IHPSG13_") for cell in macros):
        stop("cells that are neither the kit's nor its SRAMs: " + " ".join(macros))
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode", "clk_core", "clk_fab", "rst_core_n", "rst_fab_n"):
        if port not in ports:
            stop(f"the netlist has no port {port}")
    print(f"scan_shift: read {args.report}: {len(report)} chains, "
          f"{sum(len(chain['flops']) for chain in report)} flops")
    print(f"scan_shift: read {args.netlist}: {len(instances)} instances, macros {' '.join(macros)}")
    chains = trace_chains(report, netlist)
    flops = sum(len(chain["flops"]) for chain in chains)
    for chain in chains:
        print(f"scan_shift: {chain['name']}: scan_in[{chain['in_bit']}] to scan_out[{chain['out_bit']}], "
              f"{len(chain['flops'])} flops on {chain['clock']}")
    runnable = [chain for chain in chains if chain["in_bit"] is not None]
    if not runnable:
        stop("no chain reaches a scan_in port")

    # Pattern: zeros to flush, random bits, zeros to drain
    longest = max(len(chain["flops"]) for chain in chains)
    flush = longest + 16
    random_bits = longest + SNAPSHOTS + 8
    total = flush + random_bits + longest + 64
    snapshot_first = flush + longest + 1
    generator = random.Random(args.seed)
    width = ports["scan_in"][1]
    stream = [[0] * total for _ in range(width)]
    for bit in range(width):
        for cycle in range(flush, flush + random_bits):
            stream[bit][cycle] = generator.getrandbits(1)
    pattern_path = os.path.join(args.out, "pattern.mem")
    with open(pattern_path, "w") as handle:
        for cycle in range(total):
            handle.write("".join(str(stream[bit][cycle]) for bit in reversed(range(width))) + "\n")

    # Build and run
    cells_path = os.path.join(args.out, "cells.v")
    status = subprocess.run([sys.executable, os.path.join(here, "scan_shift_cells.py"), cells_path,
                             "--q-delay", "1"], capture_output=True, text=True)
    print(status.stdout.strip())
    if status.returncode != 0:
        stop(status.stderr.strip() or "cell models could not be written")
    bench_path = os.path.join(args.out, "scan_shift_tb.v")
    dump_path = os.path.join(args.out, "dump.txt")
    write_testbench(bench_path, netlist, chains, total, snapshot_first, os.path.abspath(dump_path),
                    os.path.abspath(pattern_path), args.top)
    print(f"scan_shift: shift mode (scan_mode 1, scan_en 1), both clocks at {PERIOD_NS} ns, "
          f"{total} shift cycles, {SNAPSHOTS} flop snapshots from cycle {snapshot_first}")
    sram = os.path.join(pdk_root, KIT_SRAM)
    image = os.path.join(args.out, "scan_shift.vvp")
    status, seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image, cells_path]
                          + [os.path.join(sram, model) for model in SRAM_MODELS] + [args.netlist, bench_path],
                          os.path.join(args.out, "build.log"), 900)
    if status != 0:
        with open(os.path.join(args.out, "build.log")) as handle:
            print(handle.read()[-3000:])
        stop(f"Icarus could not build the netlist (exit {status})")
    print(f"scan_shift: built in {seconds:.0f} s")
    if os.path.exists(dump_path):
        os.remove(dump_path)
    status, seconds = run(["vvp", "-n", image], os.path.join(args.out, "sim.log"), 900)
    with open(os.path.join(args.out, "sim.log")) as handle:
        log = handle.read()
    if status != 0 or "scan_shift: simulation done" not in log or re.search(r"ERROR|[Ee]rror", log):
        print(log[-3000:])
        stop(f"simulation failed (exit {status})")
    print(f"scan_shift: simulated in {seconds:.0f} s")

    # Judge
    outputs = {}
    snapshots = {}
    with open(dump_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "O":
                outputs[int(fields[1])] = fields[2][::-1]
            elif fields[0] == "S":
                snapshots.setdefault(int(fields[2]), {})[int(fields[1])] = fields[3] if len(fields) > 3 else ""
    if len(outputs) != total:
        stop(f"the dump holds {len(outputs)} of {total} cycles")

    for chain in runnable:
        name = chain["name"]
        length = len(chain["flops"])
        source = stream[chain["in_bit"]]
        observed = "".join(outputs[cycle][chain["out_bit"]] for cycle in range(1, total + 1))
        unknown = sum(bit not in "01" for bit in observed[length - 1:])

        # Output sequence at the traced length
        wrong = [cycle for cycle in range(length, total + 1) if observed[cycle - 1] != str(source[cycle - length])]

        # Length that the output shows, from 1 to the longest that still sees every random bit
        input_value = bits_to_int("".join(map(str, source)))
        output_value = bits_to_int(observed)
        known = bits_to_int("".join("1" if bit in "01" else "0" for bit in observed))
        measured = []
        for delay in range(1, total - flush - random_bits + 1):
            span = total - delay + 1
            mask = (1 << span) - 1
            shifted_out = (output_value >> (delay - 1)) & mask
            shifted_known = (known >> (delay - 1)) & mask
            if shifted_known == mask and shifted_out == input_value & mask:
                measured.append(delay)

        # Flop contents in chain order
        misplaced = []
        seen = 0
        for cycle, content in sorted(snapshots.get(chain["out_bit"], {}).items()):
            seen += 1
            for position, bit in enumerate(content):
                if bit != str(source[cycle - 1 - position]):
                    misplaced.append(position)
        misplaced = sorted(set(misplaced))

        verdict = []
        if wrong:
            verdict.append(f"{len(wrong)} of {total - length + 1} output bits wrong from cycle {wrong[0]}"
                           + (f", {unknown} unknown" if unknown else ""))
        if measured != [length]:
            verdict.append(f"length {' or '.join(map(str, measured)) if measured else 'not measurable'}, "
                           f"netlist {length}")
        if seen != SNAPSHOTS or any(len(content) != length for content in snapshots.get(chain["out_bit"], {}).values()):
            verdict.append(f"{seen} of {SNAPSHOTS} snapshots")
        if misplaced:
            listed = ", ".join(f"{position} {chain['flops'][position]}" for position in misplaced[:4])
            verdict.append(f"{len(misplaced)} flops hold a wrong bit: {listed}")
        if verdict:
            problem(f"{name}: " + "; ".join(verdict))
        else:
            print(f"scan_shift: {name}: length {length}, {total - length + 1} output bits and "
                  f"{SNAPSHOTS} x {length} flop bits as shifted in")

    if problems:
        print(f"SCAN SHIFT FAIL: {len(problems)} problems in {len(chains)} chains")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {flops} flops, {total} shift cycles")


if __name__ == "__main__":
    main()
