#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with sign-off's.

Usage: compare_ends.py FLOW_ENDS.tsv SIGNOFF_STA.tsv [COUNT]
FLOW_ENDS.tsv comes from flow/final_report.tcl (endpoint, slack); the
second file is the sta.tsv of one sign-off timing session. The COUNT worst
setup (or, with a fast-corner session, hold) endpoints of sign-off are
listed with the flow's slack, as a reStructuredText table.
"""
import sys


def clean(name):
    return name.replace("\\", "")


def signoff_slacks(path, check):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != check or fields[2] in ("recovery", "removal"):
                continue
            endpoint, slack = clean(fields[5]), float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    flow = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            endpoint, slack = line.rstrip("\n").split("\t")
            flow[clean(endpoint)] = float(slack)
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 20
    check = "min" if "ff_" in sys.argv[2] else "max"
    signoff = signoff_slacks(sys.argv[2], check)
    if not signoff or not flow:
        sys.exit("no endpoints read")
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    width = max(len(name) for name, _ in worst)
    rule = f"{'=' * width} ======== ======== ========"
    print(rule)
    print(f"{'endpoint':<{width}} sign-off flow     flow - sign-off")
    print(rule)
    missing = 0
    largest = 0.0
    for name, slack in worst:
        if name in flow:
            difference = flow[name] - slack
            largest = max(largest, abs(difference))
            print(f"{name:<{width}} {slack:8.3f} {flow[name]:8.3f} {difference:+8.3f}")
        else:
            missing += 1
            print(f"{name:<{width}} {slack:8.3f}        -        -")
    print(rule)
    print(f"\nlargest difference {largest:.3f} ns over {count - missing} endpoints; "
          f"{missing} not among the flow's worst endpoints")
    if missing == count:
        sys.exit("no endpoint in common")


if __name__ == "__main__":
    main()
