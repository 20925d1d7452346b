#!/usr/bin/env python3
"""Pruning ECO's own limits, from the base's and the revision's final DEF."""
import re
import sys

MAX_GATES = 150
MAX_FLOPS = 8
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL: no {name} section")
    return match.group(1)


def components(text):
    cells = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    if not cells:
        sys.exit("FAIL: no components read")
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_prune.py BASE.def REVISION.def")
    base_text, revision_text = (open(path).read() for path in sys.argv[1:])
    base = components(base_text)
    revision = components(revision_text)

    added = [(name, master) for name, (master, _) in revision.items()
             if name not in base and not PHYSICAL.match(master)]
    flops = [name for name, master in added if FLOP.match(master)]
    gates = len(added) - len(flops)
    macros = [name for name, (master, place) in base.items()
              if master.startswith("fake") and revision.get(name) != (master, place)]

    faults = []
    if gates > MAX_GATES:
        faults.append(f"{gates} gates added, more than {MAX_GATES}")
    if len(flops) > MAX_FLOPS:
        faults.append(f"{len(flops)} flops added, more than {MAX_FLOPS}")
    if macros:
        faults.append(f"macros moved or changed: {' '.join(macros)}")
    for name in ("SPECIALNETS", "PINS"):
        if section(base_text, name) != section(revision_text, name):
            faults.append(f"{name} differ from the base")

    print(f"gates added: {gates} (at most {MAX_GATES}), flops added: {len(flops)} (at most {MAX_FLOPS})")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("PASS: macros, pins and the power grid as in the base")


if __name__ == "__main__":
    main()
