#!/usr/bin/env python3
# Timing by unit: a timing report from flow/report_timing.tcl in, worst slack by start and end unit out

import re
import sys
from collections import defaultdict


def unit(point):
    # a port, or the first level of a flat path name; cells outside any unit count as "glue"
    if re.search(r"\((input|output|inout) port", point):
        return "port"
    name = point.split()[0]
    if "/" not in name and "." not in name:
        return "glue"
    return re.split(r"[./]", name)[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_units.py REPORT")
    with open(sys.argv[1]) as text:
        report = text.read()
    totals = re.findall(r"^(tns max|wns max|worst slack max|worst slack min) (\S+)", report, re.M)
    if not totals:
        sys.exit("timing_units: no slack totals in %s" % sys.argv[1])
    for name, value in totals:
        print("%-16s %s ps" % (name, value))

    paths = re.findall(r"^Startpoint: (.+?)\n.*?^Endpoint: (.+?)\n.*?^\s*(-?[\d.]+)\s+slack", report, re.M | re.S)
    groups = defaultdict(list)
    for start, end, slack in paths:
        groups[(unit(start), unit(end))].append(float(slack))
    failing = {key: values for key, values in groups.items() if min(values) < 0}
    print("%d paths read, %d unit pairs, %d of them failing" % (len(paths), len(groups), len(failing)))
    print("%-28s %-28s %6s %9s" % ("from", "to", "paths", "worst ps"))
    for (start, end), values in sorted(groups.items(), key=lambda item: min(item[1]))[:20]:
        print("%-28s %-28s %6d %9.1f" % (start, end, len(values), min(values)))


if __name__ == "__main__":
    main()
