#!/usr/bin/env python3
"""Fails when a netlist, DEF, ODB or GDS holds an instance of the withdrawn 512x64 SRAM.

Usage: scripts/check_no_512x64.py FILE...
"""
import gzip
import os
import re
import subprocess
import sys

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def read_bytes(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read()


def verilog_instances(path):
    text = read_bytes(path).decode("utf-8", "replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # A cell name followed by optional parameters, an instance name and its port list
    pattern = re.compile(r"(?<![\w$])" + WITHDRAWN + r"\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*(\[[^\]]*\]\s*)?\(", re.S)
    return [match.group(2) for match in pattern.finditer(text)
            if not re.search(r"\bmodule\s*$", text[:match.start()])]


def def_instances(path):
    text = read_bytes(path).decode("utf-8", "replace")
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + WITHDRAWN + r"\b", re.M)
    return pattern.findall(text)


def gds_instances(path):
    # GDSII records: 2-byte length, record type, data type. SNAME (0x12)
    # names the structure that an SREF or AREF places.
    data = read_bytes(path)
    found, position = [], 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4:
            raise ValueError(f"{path}: broken GDS record at byte {position}")
        if record == 0x12:
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            if name == WITHDRAWN:
                found.append(f"reference at byte {position}")
        position += length
    return found


# The script goes in on standard input, so that no file is written. OpenROAD
# then goes on after an error, so DONE is printed only at the end of the proc.
def odb_instances(path):
    script = (
        "proc list_withdrawn {} {\n"
        "    read_db $::env(CHECK_ODB)\n"
        "    foreach inst [[ord::get_db_block] getInsts] {\n"
        f"        if {{[[$inst getMaster] getName] eq \"{WITHDRAWN}\"}} {{ puts \"INSTANCE [$inst getName]\" }}\n"
        "    }\n"
        "    puts DONE\n"
        "}\n"
        "list_withdrawn\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=script,
                            env=dict(os.environ, CHECK_ODB=path), capture_output=True, text=True)
    if result.returncode != 0 or "DONE" not in result.stdout:
        raise RuntimeError(f"{path}: openroad could not read it\n{result.stdout}{result.stderr}")
    return [line.split(None, 1)[1] for line in result.stdout.splitlines() if line.startswith("INSTANCE ")]


READERS = [((".v", ".sv", ".vg", ".v.gz"), verilog_instances),
           ((".def", ".def.gz"), def_instances),
           ((".gds", ".gds.gz", ".gds2"), gds_instances),
           ((".odb",), odb_instances)]


def main(paths):
    if not paths:
        print(__doc__.strip())
        return 2
    failed = False
    for path in paths:
        reader = next((read for endings, read in READERS if path.endswith(endings)), None)
        if reader is None:
            print(f"{path}: unknown format")
            failed = True
            continue
        try:
            instances = reader(path)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"{path}: {error}")
            failed = True
            continue
        if instances:
            failed = True
            print(f"{path}: {len(instances)} instance(s) of {WITHDRAWN}: {', '.join(instances[:5])}")
        else:
            print(f"{path}: no instance of {WITHDRAWN}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
