#!/usr/bin/env python3
"""Copy an RTL file with the synchronous reset of one register taken out.

  remove_reset.py SOURCE OUT SIGNAL

The register must be written as `if (!rst_n) SIGNAL <= VALUE; else SIGNAL <= NEXT;`
in begin-end blocks, exactly once in the file. It becomes `SIGNAL <= NEXT;`.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, out, signal = sys.argv[1:]
    name = re.escape(signal)
    pattern = re.compile(
        rf"if \(!rst_n\) begin\s*{name} <= [^;]+;\s*end else begin\s*({name} <= [^;]+;)\s*end")

    with open(source) as handle:
        text = handle.read()
    text, count = pattern.subn(r"\1", text)
    if count != 1:
        sys.exit(f"{source}: {count} resets of {signal} found, expected one")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{out}: {signal} has no reset")


if __name__ == "__main__":
    main()
