#!/usr/bin/env python3
# =============================================================================
# def_splice.py
# Routed ECO nets spliced into a patched DEF
# =============================================================================

import argparse
import re
import sys

WIRING = re.compile(r"\s+\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
LISTED_DIFFERENCES = 5


class SpliceError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Def:
    """The NETS section of a DEF by net, with the text around it kept as is."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^NETS (\d+) ;\n", text, re.M)
        end = re.search(r"^END NETS\n", text, re.M)
        if not start or not end:
            raise SpliceError(f"{path} has no NETS section")
        self.before = text[:start.start()]
        self.header = start.group(0)
        self.after = text[end.start():]
        self.names = []
        self.nets = {}
        for block in re.split(r"(?m)^(?=    - )", text[start.end():end.start()]):
            if not block:
                continue
            if not block.startswith("    - "):
                raise SpliceError(f"{path}: unexpected text in NETS: {block[:60]!r}")
            name = block.split(None, 2)[1]
            if name in self.nets:
                raise SpliceError(f"{path}: net {name} is given twice")
            self.names.append(name)
            self.nets[name] = block
        if int(start.group(1)) != len(self.names):
            raise SpliceError(f"{path}: NETS states {start.group(1)} nets and holds {len(self.names)}")

    def head(self, name):
        """Connections and properties of a net, without its wiring."""
        block = self.nets[name]
        match = WIRING.search(block)
        if match:
            return block[:match.start()]
        return block.rstrip()[:-1].rstrip()

    def wiring(self, name):
        """Wiring statements of a net up to and with the closing semicolon."""
        block = self.nets[name]
        match = WIRING.search(block)
        if not match:
            return None
        return block[match.start():].lstrip()

    def connections(self, name):
        return sorted(CONNECTION.findall(self.head(name)))

    def text(self):
        return self.before + self.header + "".join(self.nets[name] for name in self.names) + self.after


def read_names(path):
    with open(path) as handle:
        return sorted(set(handle.read().split()))


def first_difference(expected, found):
    expected_lines = expected.splitlines()
    found_lines = found.splitlines()
    for number, (line_a, line_b) in enumerate(zip(expected_lines, found_lines), 1):
        if line_a != line_b:
            return number, line_a.strip(), line_b.strip()
    number = min(len(expected_lines), len(found_lines)) + 1
    return number, "(end)" if number > len(expected_lines) else expected_lines[number - 1].strip(), \
        "(end)" if number > len(found_lines) else found_lines[number - 1].strip()


# -----------------------------------------------------------------------------
# Identity of the held nets
# -----------------------------------------------------------------------------

def compare(reference, result, listed, sections):
    """Every net of the reference that is not listed must stand in the result
    byte for byte. Returns the failures."""
    failures = []
    if sections:
        for part in ("before", "after"):
            if getattr(reference, part) != getattr(result, part):
                line, expected, found = first_difference(getattr(reference, part), getattr(result, part))
                failures.append(f"the text {part} NETS differs at its line {line}: "
                                f"{expected[:80]!r} became {found[:80]!r}")

    held = 0
    differ = []
    for name in reference.names:
        if name in listed:
            continue
        if name not in result.nets:
            failures.append(f"held net {name} is missing from {result.path}")
        elif result.nets[name] != reference.nets[name]:
            differ.append(name)
        else:
            held += 1
    for name in differ[:LISTED_DIFFERENCES]:
        line, expected, found = first_difference(reference.nets[name], result.nets[name])
        failures.append(f"held net {name} differs at its line {line}: {expected[:80]!r} became {found[:80]!r}")
    if len(differ) > LISTED_DIFFERENCES:
        failures.append(f"{len(differ) - LISTED_DIFFERENCES} more held nets differ")

    for name in listed:
        if name not in result.nets:
            failures.append(f"listed net {name} is missing from {result.path}")
    added = [name for name in result.names if name not in reference.nets and name not in listed]
    if added:
        failures.append(f"{len(added)} nets of {result.path} are neither in the reference nor listed, "
                        f"such as {added[0]}")

    print(f"def_splice: {held} held nets identical to {reference.path}, {len(differ)} differ, "
          f"{len(listed)} listed nets left out")
    return failures


# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------

def splice(patched, routed, listed, output_path):
    failures = []
    spliced = 0
    for name in listed:
        if name not in patched.nets:
            failures.append(f"listed net {name} is not in {patched.path}")
            continue
        if name not in routed.nets:
            failures.append(f"listed net {name} is not a routed net of {routed.path}")
            continue
        if patched.connections(name) != routed.connections(name):
            failures.append(f"net {name} connects other pins in {routed.path} than in {patched.path}")
            continue
        wiring = routed.wiring(name)
        if wiring is None:
            if len(patched.connections(name)) >= 2:
                failures.append(f"net {name} has no wiring in {routed.path}")
            continue
        patched.nets[name] = patched.head(name).rstrip() + "\n      " + wiring
        spliced += 1
    if failures:
        return failures

    with open(output_path, "w") as handle:
        handle.write(patched.text())
    print(f"def_splice: {spliced} nets spliced from {routed.path} into {output_path}")

    # The written file is read back and held against both inputs.
    result = Def(output_path)
    failures += compare(Def(patched.path), result, listed, sections=True)
    for name in listed:
        if name in result.nets and routed.wiring(name) is not None and result.wiring(name) != routed.wiring(name):
            failures.append(f"net {name} in {output_path} differs from its wiring in {routed.path}")
    return failures


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into a patched DEF, or compare the held nets "
                                                 "of two DEFs.")
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice", help="take the listed nets' wiring from the routed DEF")
    splice_parser.add_argument("--patched", required=True, help="patched DEF, changed nets unrouted")
    splice_parser.add_argument("--routed", required=True, help="DEF written by flow/eco_route.tcl")
    splice_parser.add_argument("--nets", required=True, help="nets routed, one a line")
    splice_parser.add_argument("--output", required=True)
    compare_parser = commands.add_parser("compare", help="every net not listed must be identical")
    compare_parser.add_argument("--reference", required=True)
    compare_parser.add_argument("--result", required=True)
    compare_parser.add_argument("--nets", required=True, help="nets left out of the comparison, one a line")
    compare_parser.add_argument("--sections", action="store_true",
                                help="the text outside NETS must be identical too")
    args = parser.parse_args()

    try:
        listed = read_names(args.nets)
        if not listed:
            raise SpliceError(f"{args.nets} lists no net")
        if args.command == "splice":
            failures = splice(Def(args.patched), Def(args.routed), listed, args.output)
        else:
            failures = compare(Def(args.reference), Def(args.result), listed, args.sections)
    except (OSError, SpliceError) as error:
        print(f"def_splice: FAIL {error}")
        sys.exit(1)

    for failure in failures:
        print(f"def_splice: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("def_splice: PASS")


if __name__ == "__main__":
    main()
