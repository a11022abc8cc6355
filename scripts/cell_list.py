#!/usr/bin/env python3
# =============================================================================
# cell_list.py
# Yield-approved ASAP7 cell list from the kit views
# =============================================================================

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

REASON_DRIVE = "drive below x1"
REASON_INPUTS = "combinational, more than six inputs"
REASON_SLVT = "SLVT sequential (flop, latch or clock gate)"
REASONS = (REASON_DRIVE, REASON_INPUTS, REASON_SLVT)

MAX_INPUTS = 6


def fail(message):
    print(f"cell_list: error: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Name decoding
# -----------------------------------------------------------------------------

def split_name(cell):
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL|SRAM)", cell)
    if not match:
        fail(f"unexpected cell name {cell}")
    return match.group(1), VT_BY_SUFFIX[match.group(2)]


def drive_strength(base):
    # The drive token is the last lowercase x with its number: x2, xp33, x2p67DC, x12f.
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", base)
    if not match or not (match.group(1) or match.group(2)):
        return None
    return float(f"{match.group(1) or '0'}.{match.group(2) or '0'}")


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    cells = {}
    starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    if not starts:
        fail(f"no cells in {path}")

    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]

        # Member pins of a bundle (the multi-bit flops) take the bundle's direction.
        pins = {}
        bundle_direction = None
        groups = list(re.finditer(r"(?<![\w])(pin|bundle)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
        for group_index, group in enumerate(groups):
            group_end = groups[group_index + 1].start() if group_index + 1 < len(groups) else len(body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[group.end():group_end])
            if group.group(1) == "bundle":
                bundle_direction = direction.group(1) if direction else None
                continue
            if direction:
                pins[group.group(2)] = direction.group(1)
            elif bundle_direction:
                pins[group.group(2)] = bundle_direction
            else:
                fail(f"pin {group.group(2)} of {start.group(1)} has no direction in {path}")

        if re.search(r"(?<![\w])ff\s*\(", body) or re.search(r"(?<![\w])ff_bank\s*\(", body):
            kind = "flop"
        elif re.search(r"(?<![\w])latch\s*\(", body) or re.search(r"(?<![\w])latch_bank\s*\(", body):
            kind = "latch"
        elif re.search(r"clock_gating_integrated_cell\s*:", body):
            kind = "clock gate"
        elif re.search(r"(?<![\w])statetable\s*\(", body):
            kind = "state table"
        else:
            kind = "combinational"

        inputs = sum(1 for direction in pins.values() if direction == "input")
        outputs = sum(1 for direction in pins.values() if direction in ("output", "inout"))
        cells[start.group(1)] = {"kind": kind, "inputs": inputs, "outputs": outputs,
                                 "source": os.path.basename(path)}
    return cells


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(path):
    with open(path) as handle:
        text = handle.read()

    macros = {}
    for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        body = block.group(2)
        site_class = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        signal_pins = []
        clock_pins = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            use = use.group(1) if use else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            signal_pins.append(pin.group(1))
            if use == "CLOCK":
                clock_pins.append(pin.group(1))
        macros[block.group(1)] = {"class": site_class.group(1).strip() if site_class else "",
                                  "signal_pins": signal_pins, "clock_pins": clock_pins,
                                  "source": os.path.basename(path)}
    if not macros:
        fail(f"no macros in {path}")
    return macros


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

def classify(cell, liberty, lef):
    base, vt = split_name(cell)
    reasons = []

    if cell in liberty:
        kind = liberty[cell]["kind"]
        inputs = liberty[cell]["inputs"]
        physical = liberty[cell]["inputs"] == 0 and liberty[cell]["outputs"] == 0
        view = "Liberty"
    else:
        # Cells without Liberty are judged from LEF pins. A clock pin marks a
        # sequential cell, and a cell with no signal pin is a filler, tap or decap.
        macro = lef[cell]
        physical = not macro["signal_pins"]
        kind = "physical" if physical else ("flop" if macro["clock_pins"] else "combinational")
        inputs = None
        view = "LEF"
        if kind == "combinational":
            fail(f"{cell} has no Liberty and no clock pin, so it can't be classified")

    if physical:
        kind = "physical"

    drive = drive_strength(base)
    if drive is None and kind != "physical":
        fail(f"no drive strength in the name of {cell}")
    if kind != "physical" and drive < 1.0:
        reasons.append(REASON_DRIVE)
    if kind == "combinational" and inputs > MAX_INPUTS:
        reasons.append(REASON_INPUTS)
    if vt == "SLVT" and kind in ("flop", "latch", "clock gate", "state table"):
        reasons.append(REASON_SLVT)

    return {"cell": cell, "vt": vt, "kind": kind, "inputs": inputs, "drive": drive,
            "view": view, "reasons": reasons}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Build the yield-approved ASAP7 cell list.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    liberty_files = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", f"asap7sc7p5t_*_{args.corner}_*.lib*")))
    lef_files = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_*.lef")))
    if not liberty_files:
        fail(f"no standard-cell Liberty for corner {args.corner} under {args.platform}")
    if not lef_files:
        fail(f"no standard-cell LEF under {args.platform}")

    liberty = {}
    for path in liberty_files:
        liberty.update(read_liberty(path))
    lef = {}
    for path in lef_files:
        lef.update(read_lef(path))

    missing_lef = sorted(set(liberty) - set(lef))
    if missing_lef:
        fail(f"{len(missing_lef)} Liberty cells have no LEF, first {missing_lef[0]}")

    results = [classify(cell, liberty, lef) for cell in sorted(lef)]
    removed = [result for result in results if result["reasons"]]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        for result in removed:
            handle.write(result["cell"] + "\n")

    counts = Counter(reason for result in removed for reason in result["reasons"])
    with open(os.path.join(args.out, "removed.rpt"), "w") as handle:
        handle.write("Removed cells of the ASAP7 kit, written by scripts/cell_list.py\n\n")
        handle.write(f"Liberty ({args.corner}): {len(liberty_files)} files, {len(liberty)} cells\n")
        handle.write(f"LEF:          {len(lef_files)} files, {len(lef)} macros\n")
        handle.write(f"Kept:         {len(results) - len(removed)}\n")
        handle.write(f"Removed:      {len(removed)}\n\n")
        for reason in REASONS:
            handle.write(f"  {counts[reason]:4d}  {reason}\n")
        handle.write("\n")
        handle.write(f"{'Cell':34s} {'Vt':5s} {'Kind':14s} {'Inputs':>6s} {'Drive':>6s} {'View':8s} Reason\n")
        for result in removed:
            inputs = "" if result["inputs"] is None else str(result["inputs"])
            handle.write(f"{result['cell']:34s} {result['vt']:5s} {result['kind']:14s} {inputs:>6s} "
                         f"{result['drive']:6.2f} {result['view']:8s} {'; '.join(result['reasons'])}\n")

    print(f"cell_list: {len(results)} cells read, {len(removed)} removed, {len(results) - len(removed)} kept")
    for reason in REASONS:
        print(f"cell_list: {counts[reason]:4d}  {reason}")


if __name__ == "__main__":
    main()
