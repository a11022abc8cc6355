#!/usr/bin/env python3
# =============================================================================
# audit_cells.py
# Fails on any removed cell in a netlist or database
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "logic"}


class AuditError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    instances = []
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        header = re.match(r"module\s+(\\\S+|\w+)", statement)
        if header:
            module = header.group(1)
            continue
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if not match or match.group(1) in VERILOG_KEYWORDS:
            continue
        if module is None:
            raise AuditError(f"{path}: instance outside a module")
        instances.append((f"{module}/{match.group(3)}", match.group(1)))
    return instances


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise AuditError(f"{path}: no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def read_odb(path):
    # The database is read by OpenROAD, which writes one line per instance.
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "instances.txt")
        script = os.path.join(folder, "list.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{path}}}\n"
                         f"set out [open {{{listing}}} w]\n"
                         "foreach inst [[ord::get_db_block] getInsts] {\n"
                         "    puts $out \"[$inst getName] [[$inst getMaster] getName]\"\n"
                         "}\n"
                         "close $out\n")
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise AuditError(f"{path}: openroad failed ({error})")
        if result.returncode != 0 or not os.path.exists(listing):
            raise AuditError(f"{path}: openroad could not read the database\n{result.stdout}{result.stderr}")
        with open(listing) as handle:
            return [tuple(line.rsplit(" ", 1)) for line in handle.read().splitlines() if line]


def read_instances(path):
    if not os.path.isfile(path):
        raise AuditError(f"{path}: no such file")
    if path.endswith((".v", ".vg", ".nl.v")):
        instances = read_verilog(path)
    elif path.endswith(".def"):
        instances = read_def(path)
    elif path.endswith(".odb"):
        instances = read_odb(path)
    else:
        raise AuditError(f"{path}: unknown format (expected .v, .def or .odb)")
    if not instances:
        raise AuditError(f"{path}: no instances found")
    return instances


def read_dont_use(path):
    if not os.path.isfile(path):
        raise AuditError(f"{path}: no dont-use list")
    with open(path) as handle:
        cells = {line.strip() for line in handle if line.strip()}
    if not cells:
        raise AuditError(f"{path}: empty dont-use list")
    return cells


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fail on any removed cell in netlists or databases.")
    parser.add_argument("--dont-use", required=True, help="removed cells, one a line")
    parser.add_argument("designs", nargs="+", help=".v, .def or .odb files")
    args = parser.parse_args()

    try:
        removed = read_dont_use(args.dont_use)
        failed = False
        for path in args.designs:
            instances = read_instances(path)
            hits = [(name, master) for name, master in instances if master in removed]
            if hits:
                failed = True
                for name, master in hits:
                    print(f"audit_cells: {path}: {name} is a removed cell ({master})")
                counts = Counter(master for _, master in hits)
                summary = ", ".join(f"{master} x{count}" for master, count in sorted(counts.items()))
                print(f"audit_cells: FAIL {path}: {len(hits)} of {len(instances)} instances removed ({summary})")
            else:
                print(f"audit_cells: PASS {path}: {len(instances)} instances, none removed")
    except AuditError as error:
        print(f"audit_cells: FAIL {error}")
        sys.exit(1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
