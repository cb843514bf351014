#!/usr/bin/env python3
# Vt mix of one level: a structural netlist or a DEF in, SLVT share against its limit out

import argparse
import re
import sys

# SLVT at most 25% of the cells at each level (Liger-AMBR requirements, Targets)
SLVT_LIMIT_PCT = 25.0

# ASAP7 cell names end in their Vt flavour
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

# physical cells, which carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_verilog(path, top):
    modules = {}
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "module":
                name = words[1].split("(")[0]
                modules[name] = []
            elif words and words[0] == "endmodule":
                name = None
            elif name:
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    modules[name].append(found.group(1))
    if not modules:
        raise ValueError("no module in %s" % path)
    top = top or list(modules)[-1]
    if top not in modules:
        raise ValueError("no module %s in %s" % (top, path))

    # modules of the same file are parts of the level; any other master is a cell or a macro
    masters = []

    def walk(module):
        for master in modules[module]:
            if master in modules:
                walk(master)
            else:
                masters.append(master)

    walk(top)
    return top, masters


def read_def(path):
    masters = []
    design = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-":
                masters.append(words[2])
    return design, masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of one level's cells")
    parser.add_argument("layout", help="structural Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="module of the level, in a netlist of several")
    parser.add_argument("--macro", action="append", default=[],
                        help="master of a macro or hardened block, left out of the count")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    print("measure_vt: reading %s" % args.layout)
    try:
        if args.layout.endswith(".def"):
            level, masters = read_def(args.layout)
        else:
            level, masters = read_verilog(args.layout, args.top)
    except (OSError, ValueError) as error:
        print("measure_vt: FAIL, can't read the layout: %s" % error)
        return 1

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    macros = 0
    unknown = {}
    for master in masters:
        found = CELL_NAME.search(master)
        if master in args.macro:
            macros += 1
        elif found and PHYSICAL.match(master):
            physical += 1
        elif found:
            counts[FLAVOURS[found.group(1)]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    cells = sum(counts.values())
    print("measure_vt: %s: %d cells, %d physical cells and %d macros left out"
          % (level, cells, physical, macros))
    if unknown:
        listed = ", ".join("%s (%d)" % item for item in sorted(unknown.items())[:5])
        print("measure_vt: FAIL, masters of no known flavour: %s; name macros with --macro" % listed)
        return 1
    if cells == 0:
        print("measure_vt: FAIL, no standard cells in %s" % args.layout)
        return 1

    for flavour, count in counts.items():
        print("  %-5s %7d  %5.1f%%" % (flavour, count, 100.0 * count / cells))
    share = 100.0 * counts["SLVT"] / cells
    verdict = "pass" if share <= args.limit else "FAIL"
    print("measure_vt: %s: SLVT %.1f%% of %d cells, limit %.0f%%: %s"
          % (level, share, cells, args.limit, verdict))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
