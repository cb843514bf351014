#!/usr/bin/env python3
# Slice port budgets: flat timing's tables of slice port times in (one per corner), each level's share of every port path out

import argparse
import os
import sys

# the top owns 65% of the cycle on every slice input and output, the slice 35%
# (Liger-AMBR architecture, section Interfaces)
TOP_SHARE = 0.65
SLICE_SHARE = 0.35


def read_table(path):
    label = os.path.basename(path).split(".")[0]
    period = None
    means = {}
    header = None
    rows = []
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# label":
                label = fields[1]
            elif fields[0] == "# period_ps":
                period = float(fields[1])
            elif fields[0] == "# mean_arrival_ps":
                means[fields[1]] = float(fields[2])
            elif fields[0] == "instance":
                header = fields
            elif line.startswith("#"):
                continue
            elif header and len(fields) == len(header):
                row = dict(zip(header, fields))
                row["arrival_ps"] = float(row["arrival_ps"])
                row["required_ps"] = float(row["required_ps"])
                rows.append(row)
            elif line.strip():
                raise ValueError("unread line: %s" % line.strip())
    if period is None or "top" not in means or not rows:
        raise ValueError("it lacks the period, the top's mean arrival or port rows")
    return label, period, means, rows


# Each level's time on one path, counted from its own mean clock arrival
def shares(row, period, means):
    top_mean = means["top"]
    slice_mean = means[row["instance"]]
    if row["direction"] == "input":
        top_used = row["arrival_ps"] - top_mean
        slice_used = slice_mean + period - row["required_ps"]
    else:
        slice_used = row["arrival_ps"] - slice_mean
        top_used = top_mean + period - row["required_ps"]
    return top_used, slice_used


def check_table(path, worst_count):
    print("budget_check: reading %s" % path)
    try:
        label, period, means, rows = read_table(path)
    except (OSError, ValueError, KeyError) as error:
        print("budget_check: FAIL, can't read %s: %s" % (path, error))
        return 1
    budgets = {"top": TOP_SHARE * period, "slice": SLICE_SHARE * period}
    instances = sorted(name for name in means if name != "top")
    print("budget_check: %s: period %.1f ps, top %.1f ps, slice %.1f ps, %d port paths, top's mean %.1f ps"
          % (label, period, budgets["top"], budgets["slice"], len(rows), means["top"]))

    failed = 0
    for row in rows:
        if row["instance"] not in means:
            print("budget_check: %s: FAIL, no mean clock arrival for %s" % (label, row["instance"]))
            return 1
        if row["direction"] not in ("input", "output"):
            print("budget_check: %s: FAIL, %s %s has direction %s" % (label, row["instance"], row["port"], row["direction"]))
            return 1
        row["top"], row["slice"] = shares(row, period, means)

    # Per slice and side: the worst share and the paths over it
    print("  %-9s %-9s %6s %10s %6s %10s %6s %9s"
          % ("instance", "direction", "paths", "top_ps", "over", "slice_ps", "over", "mean_ps"))
    for instance in instances:
        for direction in ("input", "output"):
            chosen = [row for row in rows if row["instance"] == instance and row["direction"] == direction]
            if not chosen:
                print("  %-9s %-9s FAIL, no port path" % (instance, direction))
                failed += 1
                continue
            worst = {side: max(row[side] for row in chosen) for side in budgets}
            over = {side: sum(row[side] > budgets[side] for row in chosen) for side in budgets}
            failed += over["top"] + over["slice"]
            print("  %-9s %-9s %6d %10.1f %6d %10.1f %6d %9.1f"
                  % (instance, direction, len(chosen), worst["top"], over["top"], worst["slice"], over["slice"],
                     means[instance]))

    # The worst paths of each side
    for side in ("top", "slice"):
        for direction in ("input", "output"):
            chosen = sorted((row for row in rows if row["direction"] == direction), key=lambda row: -row[side])
            over = sum(row[side] > budgets[side] for row in chosen)
            print("  %s side of %d slice %ss: %d over %.1f ps" % (side, len(chosen), direction, over, budgets[side]))
            for row in chosen[:worst_count]:
                print("    %-9s %-20s top %7.1f ps  slice %7.1f ps" % (row["instance"], row["port"], row["top"], row["slice"]))

    print("budget_check: %s: %d port paths over their share: %s" % (label, failed, "FAIL" if failed else "pass"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Each level's share of the slice port paths")
    parser.add_argument("tables", nargs="+", help="ports tables written by flat_timing.tcl, one per corner")
    parser.add_argument("--worst", type=int, default=5, help="paths listed per side and direction")
    args = parser.parse_args()

    failed = [path for path in args.tables if check_table(path, args.worst)]
    if failed:
        print("budget_check: FAIL in %s" % ", ".join(failed))
        return 1
    print("budget_check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
