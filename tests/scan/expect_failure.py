#!/usr/bin/env python3
"""Pass when a shift run on a broken netlist failed on exactly the chains given.

  expect_failure.py LOG STATUS CHAIN...

STATUS is the run's exit status. Every other chain must have passed in full.
"""
import re
import sys

SUMMARY = re.compile(r"^chain\s+(\d+)\s+length\s+\d+\s+\S+\s+(\d+) passed, (\d+) failed")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    log, status = sys.argv[1], int(sys.argv[2])
    broken = {int(item) for item in sys.argv[3:]}

    results = {}
    with open(log) as handle:
        for line in handle:
            match = SUMMARY.match(line)
            if match:
                chain, passed, failed = (int(item) for item in match.groups())
                results[chain] = (passed, failed)
    if not results:
        sys.exit(f"{log}: no chain summary, the run did not finish")

    faults = []
    if status == 0:
        faults.append("the run exited 0")
    full = max(passed + failed for passed, failed in results.values())
    for chain in sorted(results):
        passed, failed = results[chain]
        if chain in broken and failed == 0:
            faults.append(f"chain {chain} is broken and passed")
        if chain not in broken and (failed or passed != full):
            faults.append(f"chain {chain} is intact and failed {failed}")
    for chain in sorted(broken - results.keys()):
        faults.append(f"chain {chain} missing from the summary")

    if faults:
        print(f"FAIL {log}: " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS {log}: chains {sorted(broken)} failed, the other {len(results) - len(broken)} passed")


if __name__ == "__main__":
    main()
