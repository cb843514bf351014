# ASAP7 grid, LEF sizes and netlist area for the floorplan generators

import gzip
import math
import re

# placement site asap7sc7p5t, in the cell LEFs
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# routing tracks, from the platform's make_tracks.tcl (pitch, offset)
TRACKS = {
    "M4": (0.048, 0.012),
    "M5": (0.048, 0.012),
    "M6": (0.064, 0.016),
    "M7": (0.064, 0.016),
}

# a step that both the site width and the M4 and M5 pitches divide
X_STEP = 0.432

# a step of four rows keeps the rails' order under MX
Y_STEP = 4 * ROW_HEIGHT

# the manufacturing grid of the technology LEF
GRID = 0.001


def snap(value, step, up=True):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def on_track(value, layer):
    pitch, offset = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# a cell instance in a flat structural netlist: master, name, open bracket
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def count_masters(netlist):
    counts = {}
    with open(netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def scan_twin(master):
    # every plain flop becomes the scan flop of its drive strength
    found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if found:
        return "SDFHx%s_ASAP7_75t_%s" % (found.group(1), found.group(2))
    return master


def measure(netlist, sizes):
    """Area of a netlist with its flops counted as scan flops."""
    cells = 0
    flops = 0
    cell_area = 0.0
    macros = {}
    unknown = set()
    for master, count in count_masters(netlist).items():
        twin = scan_twin(master)
        if twin not in sizes:
            if master not in sizes:
                unknown.add(master)
                continue
            twin = master
        width, height = sizes[twin]
        if height > ROW_HEIGHT + 1e-6:
            macros[master] = count
            continue
        cells += count
        if twin != master or twin.startswith("SDF"):
            flops += count
        cell_area += count * width * height
    macro_area = sum(count * sizes[m][0] * sizes[m][1] for m, count in macros.items())
    return {
        "cells": cells,
        "flops": flops,
        "cell_area": cell_area,
        "macros": macros,
        "macro_area": macro_area,
        "unknown": sorted(unknown),
    }
