#!/usr/bin/env python3
"""Copy of a Liberty view with the delay and constraint tables of the pins whose
names begin with a prefix shifted by a number of ps"""
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def shift_numbers(line, delta):
    def shift_list(match):
        numbers = [float(text) + delta for text in match.group(1).split(",")]
        return '"' + ",".join(f"{number:g}" for number in numbers) + '"'
    return re.sub(r'"([-0-9.e,]+)"', shift_list, line)


def main():
    source, target, prefix, delta = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    pin = None
    in_table = False
    shifted = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            found = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if found:
                pin = found.group(1)
            if pin and pin.startswith(prefix) and re.match(r"\s*(%s)\s*\(" % "|".join(TABLES), line):
                in_table = True
                shifted += 1
            if in_table:
                if "values" in line or line.lstrip().startswith('"'):
                    line = shift_numbers(line, delta)
                if "}" in line:
                    in_table = False
            out.write(line)
    if not shifted:
        sys.exit(f"no table of a pin beginning with {prefix} in {source}")
    print(f"{shifted} tables of {prefix}* pins shifted by {delta:+g} ps")


if __name__ == "__main__":
    main()
