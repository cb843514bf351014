#!/usr/bin/env python3
# Slice utilization: the synthesized netlist, the slice's DEF and the LEFs in, the starting and placed utilization out

import argparse
import gzip
import re
import sys

# 54% starting utilization in each partition (Liger-AMBR requirements, Targets), within the
# bounds of Liger-AMBR floorplan, section Checks
START_PCT = (52.5, 55.5)

# physical cells that take no part in utilization; taps count, as in sign-off's figure
UNCOUNTED = re.compile(r"^(FILLER|DECAP)")

# a flop of the synthesized netlist becomes its scan twin after the floorplan
SCAN_TWIN = (re.compile(r"^DFFHQN(x\d+_ASAP7_75t_\w+)$"), r"SDFH\1")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = (words[0], words[1])
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    (sizes if name[0] == "MACRO" else sites)[name[1]] = (float(words[1]), float(words[3]))
    return sizes, sites


def netlist_masters(path):
    masters = []
    modules = 0
    with open(path) as text:
        for line in text:
            if line.startswith("module"):
                modules += 1
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters.append(found.group(1))
    if modules != 1:
        raise ValueError("%s holds %d modules; give the flat netlist of one level" % (path, modules))
    return masters


def def_layout(path):
    dbu = None
    rows = []
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO columns BY rows STEP dx dy
                rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                             float(words[11]), float(words[12])))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters.append(words[2])
    if dbu is None or not rows:
        raise ValueError("no units or no rows in %s" % path)
    return dbu, rows, masters


def area(masters, sizes, swap):
    total = 0.0
    missing = set()
    for master in masters:
        if UNCOUNTED.match(master):
            continue
        if swap:
            twin = SCAN_TWIN[0].sub(SCAN_TWIN[1], master)
            master = twin if twin in sizes else master
        if master not in sizes:
            missing.add(master)
            continue
        total += sizes[master][0] * sizes[master][1]
    return total, missing


def main():
    parser = argparse.ArgumentParser(description="Starting and placed utilization of a slice")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the slice")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the slice's DEF: its rows give the core; its cells give the placed figure")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and site LEFs")
    args = parser.parse_args()

    print("measure_utilization: reading %s and %s" % (args.netlist, args.def_file))
    try:
        sizes, sites = read_lef(args.lef)
        dbu, rows, placed = def_layout(args.def_file)
        synthesized = netlist_masters(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        print("measure_utilization: FAIL, can't read the inputs: %s" % error)
        return 1

    # the rows' bounding box is the core: rows are cut around the macros, never at the core's edges
    unknown_sites = sorted({row[0] for row in rows} - set(sites))
    if unknown_sites:
        print("measure_utilization: FAIL, no LEF size for the row site %s" % unknown_sites[0])
        return 1
    boxes = [(x / dbu, y / dbu, (x + (columns - 1) * dx) / dbu + sites[site][0],
              (y + (count - 1) * dy) / dbu + sites[site][1]) for site, x, y, columns, count, dx, dy in rows]
    core = ((max(b[2] for b in boxes) - min(b[0] for b in boxes))
            * (max(b[3] for b in boxes) - min(b[1] for b in boxes)))
    start_cells, missing = area(synthesized, sizes, swap=True)
    placed_cells, missing_placed = area(placed, sizes, swap=False)
    missing |= missing_placed
    if missing:
        print("measure_utilization: FAIL, no LEF size for %s" % " ".join(sorted(missing)[:5]))
        return 1
    if not synthesized:
        print("measure_utilization: FAIL, no cells in %s" % args.netlist)
        return 1

    start = 100.0 * start_cells / core
    placed_pct = 100.0 * placed_cells / core
    print("measure_utilization: core %.1f um2" % core)
    print("measure_utilization: synthesized cells and macros %.1f um2, flops at their scan size, %d instances"
          % (start_cells, len(synthesized)))
    print("measure_utilization: placed cells, taps and macros %.1f um2, %.1f%%" % (placed_cells, placed_pct))
    verdict = "pass" if START_PCT[0] <= start <= START_PCT[1] else "FAIL"
    print("measure_utilization: starting utilization %.1f%% (%.1f to %.1f): %s"
          % (start, START_PCT[0], START_PCT[1], verdict))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
