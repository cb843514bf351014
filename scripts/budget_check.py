#!/usr/bin/env python3
# Slice port budgets: flat timing's table of slice port times in, each level's share of every port path out

import argparse
import sys

# the top owns 65% of the cycle on every slice input and output, the slice 35%
# (Liger-AMBR architecture, section Interfaces)
TOP_SHARE = 0.65
SLICE_SHARE = 0.35


def read_table(path):
    period = None
    means = {}
    rows = []
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# period_ps":
                period = float(fields[1])
            elif fields[0] == "# mean_arrival_ps":
                means[fields[1]] = float(fields[2])
            elif fields[0] == "instance":
                header = fields
            elif line.startswith("#") and len(fields) == 1:
                continue
            elif not line.startswith("#") and len(fields) == 5:
                row = dict(zip(header, fields))
                row["arrival_ps"] = float(row["arrival_ps"])
                row["required_ps"] = float(row["required_ps"])
                rows.append(row)
            elif line.strip():
                raise ValueError("unread line in %s: %s" % (path, line.strip()))
    if period is None or "top" not in means or not rows:
        raise ValueError("%s lacks the period, the top's mean arrival or port rows" % path)
    return period, means, rows


def main():
    parser = argparse.ArgumentParser(description="Each level's share of the slice port paths")
    parser.add_argument("table", help="ports table written by flat_timing.tcl")
    parser.add_argument("--worst", type=int, default=5, help="ports listed per level and direction")
    args = parser.parse_args()

    print("budget_check: reading %s" % args.table)
    try:
        period, means, rows = read_table(args.table)
    except (OSError, ValueError, KeyError) as error:
        print("budget_check: FAIL, can't read the table: %s" % error)
        return 1
    top_budget = TOP_SHARE * period
    slice_budget = SLICE_SHARE * period
    print("budget_check: period %.1f ps, top %.1f ps, slice %.1f ps, %d port paths"
          % (period, top_budget, slice_budget, len(rows)))

    # Each level's time, counted from its own mean clock arrival
    results = []
    for row in rows:
        instance = row["instance"]
        if instance not in means:
            print("budget_check: FAIL, no mean clock arrival for %s" % instance)
            return 1
        top_mean = means["top"]
        slice_mean = means[instance]
        if row["direction"] == "input":
            top_used = row["arrival_ps"] - top_mean
            slice_used = slice_mean + period - row["required_ps"]
        else:
            slice_used = row["arrival_ps"] - slice_mean
            top_used = top_mean + period - row["required_ps"]
        results.append((row, top_used, slice_used))

    failed = 0
    for direction in ("input", "output"):
        chosen = [r for r in results if r[0]["direction"] == direction]
        for level, index, budget in (("top", 1, top_budget), ("slice", 2, slice_budget)):
            over = [r for r in chosen if r[index] > budget]
            failed += len(over)
            worst = sorted(chosen, key=lambda r: -r[index])[:args.worst]
            print("  %-6s side of %d slice %ss: %d over %.1f ps" % (level, len(chosen), direction, len(over), budget))
            for row, top_used, slice_used in worst:
                print("    %-9s %-20s top %7.1f ps  slice %7.1f ps"
                      % (row["instance"], row["port"], top_used, slice_used))

    print("budget_check: %d port paths over their share: %s" % (failed, "FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
