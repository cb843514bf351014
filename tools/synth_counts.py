#!/usr/bin/env python3
"""Cells per unit: the synthesis cell report in, a table of units out.

Input: cells.txt, as the synthesis script writes it (one section a module, with its own
cells and the counts of its submodules). Output on stdout: for the top and for each module,
its cells, flops and area including everything below it.
"""
import re
import sys


def read_report(path):
    modules = {}
    order = []
    current = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            current = None if name == "design hierarchy" else name
            if current:
                modules[current] = {"cells": 0, "area": 0.0, "flops": 0, "subs": {}}
                order.append(current)
            in_submodules = False
            continue
        if current is None:
            continue
        fields = line.split()
        if len(fields) >= 3 and fields[1] == "-" and fields[2] == "submodules":
            in_submodules = True
            continue
        if in_submodules and len(fields) == 3 and fields[1] == "-":
            modules[current]["subs"][fields[2]] = int(fields[0])
            continue
        if len(fields) == 3 and fields[2] == "cells":
            modules[current]["cells"] = int(fields[0])
            modules[current]["area"] = float(fields[1])
            continue
        if len(fields) == 3 and re.match(r"(DFF|SDF)", fields[2]):
            modules[current]["flops"] += int(fields[0])
    return modules, order


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    own = modules.get(name, {"cells": 0, "area": 0.0, "flops": 0, "subs": {}})
    cells, area, flops = own["cells"], own["area"], own["flops"]
    for sub, count in own["subs"].items():
        sub_cells, sub_area, sub_flops = totals(modules, sub, memo)
        cells += count * sub_cells
        area += count * sub_area
        flops += count * sub_flops
    memo[name] = (cells, area, flops)
    return memo[name]


def base_name(name):
    return re.sub(r"(__[0-9a-f]+)?(\$v?\d+)?$", "", name)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synth_counts.py cells.txt")
    modules, order = read_report(sys.argv[1])
    if not order:
        sys.exit(f"synth_counts: no module sections in {sys.argv[1]}")
    memo = {}
    children = {sub for module in modules.values() for sub in module["subs"]}
    tops = [name for name in order if name not in children]

    # Instances of each module below the top
    instances = {name: 0 for name in order}
    def count(name, times):
        for sub, number in modules[name]["subs"].items():
            if sub in modules:
                instances[sub] += times * number
                count(sub, times * number)
    for top in tops:
        instances[top] = 1
        count(top, 1)

    # Variants of one module, built apart for their places, count as one unit
    units = {}
    for name in order:
        cells, area, flops = totals(modules, name, memo)
        unit = units.setdefault(base_name(name), [0, 0, 0, 0.0])
        unit[0] += instances[name]
        unit[1] += instances[name] * cells
        unit[2] += instances[name] * flops
        unit[3] += instances[name] * area

    print(f"{'unit':32} {'instances':>9} {'cells':>8} {'flops':>7} {'area_um2':>10}")
    for name in sorted(units, key=lambda unit: (unit not in tops, unit)):
        number, cells, flops, area = units[name]
        print(f"{name:32} {number:9d} {cells:8d} {flops:7d} {area:10.1f}")


if __name__ == "__main__":
    main()
