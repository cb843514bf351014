#!/usr/bin/env python3
# Hold buffers by the end they serve, the corner that binds there and the step that inserted them

import argparse
import collections
import sys

STEPS = ("tree", "global route", "after routing")


def read_ends(path):
    ends = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["buffer", "end", "class", "hold_ps"]:
            raise ValueError("%s is not a table of scripts/hold_buffers.tcl" % path)
        for line in text:
            buffer, end, kind, slack = line.rstrip("\n").split("\t")
            ends[buffer] = (kind, None if slack == "-" else float(slack))
    return ends


def read_names(path):
    with open(path) as text:
        return set(text.read().split())


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by end, corner and step")
    parser.add_argument("--slow", required=True, help="hold_buffers.tcl table at SS")
    parser.add_argument("--fast", required=True, help="hold_buffers.tcl table at FF")
    parser.add_argument("--tree", required=True, help="hold buffer names after the tree")
    parser.add_argument("--global-route", required=True, help="hold buffer names after the global route")
    args = parser.parse_args()

    try:
        slow, fast = read_ends(args.slow), read_ends(args.fast)
        tree, routed = read_names(args.tree), read_names(args.global_route)
    except (OSError, ValueError) as error:
        print("hold_table: FAIL, %s" % error)
        return 1
    if set(slow) != set(fast):
        print("hold_table: FAIL, the corners' tables name different buffers")
        return 1

    counts = collections.defaultdict(collections.Counter)
    worst = {}
    for buffer, (kind, slack_slow) in slow.items():
        slack_fast = fast[buffer][1]
        # the corner that binds is the one with less hold slack at the end
        if slack_fast is None and slack_slow is None:
            corner = "untimed"
        elif slack_slow is None or (slack_fast is not None and slack_fast <= slack_slow):
            corner = "FF"
        else:
            corner = "SS"
        step = STEPS[0] if buffer in tree else STEPS[1] if buffer in routed else STEPS[2]
        for row in (kind, "all"):
            counts[row].update(["all", corner, step])
        if slack_fast is not None:
            worst[kind] = min(worst.get(kind, slack_fast), slack_fast)

    columns = ["all", "SS", "FF", "untimed"] + list(STEPS)
    print("\t".join(["end"] + columns + ["worst FF hold, ps"]))
    for kind in sorted(counts, key=lambda k: (k == "all", -counts[k]["all"])):
        cells = [str(counts[kind][c]) for c in columns]
        print("\t".join([kind] + cells + ["%.1f" % worst[kind] if kind in worst else ""]))
    print("hold_table: %d hold buffers" % counts["all"]["all"], file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
