#!/usr/bin/env python3
"""Compare the pins, obstructions and size of two abstracts (LEF macros).

Each pin's shapes and the obstruction shapes are compared as sorted sets, so
that two abstracts which list the same shapes in another order are equal.
Exit status 0 means equal, 1 means a difference, 2 means a file that could
not be read as an abstract with pins, obstructions and a size.

Usage: compare_abstract_pins.py REFERENCE.lef OTHER.lef
"""
import re
import sys


def read_abstract(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        pins[match.group(1)] = sorted(
            line.strip() for line in match.group(2).splitlines() if line.strip()
        )
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.S | re.M)
    size = re.search(r"^\s*SIZE .*$", text, re.M)
    if not pins or obstruction is None or size is None:
        print(f"compare_abstract_pins: FAIL {path} has no pins, obstruction or size")
        sys.exit(2)
    shapes = sorted(line.strip() for line in obstruction.group(1).splitlines() if line.strip())
    return pins, shapes, size.group(0).strip()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    ref_pins, ref_obs, ref_size = read_abstract(sys.argv[1])
    new_pins, new_obs, new_size = read_abstract(sys.argv[2])
    differ = sorted(p for p in set(ref_pins) | set(new_pins) if ref_pins.get(p) != new_pins.get(p))
    for pin in differ[:10]:
        print(f"compare_abstract_pins: pin {pin} differs")
    same_order = list(ref_pins) == list(new_pins)
    print(f"compare_abstract_pins: {len(ref_pins)} and {len(new_pins)} pins, {len(differ)} differ; "
          f"{len(ref_obs)} and {len(new_obs)} obstruction lines, "
          f"{'equal' if ref_obs == new_obs else 'different'}; "
          f"size {'equal' if ref_size == new_size else 'different'} ({ref_size}); "
          f"pin order {'equal' if same_order else 'different'}")
    if differ or ref_obs != new_obs or ref_size != new_size:
        print("compare_abstract_pins: FAIL")
        sys.exit(1)
    print("compare_abstract_pins: PASS")


if __name__ == "__main__":
    main()
