#!/usr/bin/env python3
# Hand-off check

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("ambr_slice", "ambr_top")
LIBERTY_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SRAMS = ("fakeram7_128x64", "fakeram_256x64", "fakeregfile_128x64")
CELL_SETS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def say(text):
    print(f"handoff-check: {text}", flush=True)


class Item:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.passed = None
        self.lines = []
        self.figures = {}
        self.views = []

    def fail(self, text):
        self.passed = False
        self.lines.append(f"fail: {text}")

    def note(self, text):
        self.lines.append(text)

    def close(self):
        # an item that found nothing to judge has not passed
        if self.passed is None:
            self.passed = bool(self.lines) and not any(line.startswith("fail:") for line in self.lines)
        return self.passed


def run_item(item, function, *args):
    try:
        function(item, *args)
    except Exception as error:  # a check that cannot run fails
        item.fail(f"could not run: {type(error).__name__}: {error}")
    item.close()
    say(f"{'PASS' if item.passed else 'FAIL'} {item.name}: {item.title}")
    for line in item.lines:
        say(f"    {line}")
    return item


# Manifest

def read_manifest(handoff):
    rows = []
    with open(handoff / "MANIFEST.tsv") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["file", "commit", "run", "source", "sha256"]:
            raise ValueError(f"unexpected manifest header {header}")
        for line in stream:
            if line.strip():
                rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(item, handoff, rows, repository, hashes):
    item.views = [row["file"] for row in rows]
    on_disk = {str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file()}
    extra = sorted(on_disk - {row["file"] for row in rows} - {"MANIFEST.tsv"})
    if extra:
        item.fail(f"files in the hand-off that the manifest lacks: {', '.join(extra)}")
    matched = 0
    for row in rows:
        path = handoff / row["file"]
        if not path.is_file():
            item.fail(f"{row['file']}: missing")
            continue
        full = hashes[row["file"]] = sha256(path)
        if full[:16] != row["sha256"]:
            item.fail(f"{row['file']}: sha256 {full[:16]}, manifest {row['sha256']}")
            continue
        matched += 1
        # a committed file must equal the repository's file at the commit that the manifest gives
        if row["run"].startswith("committed"):
            shown = subprocess.run(["git", "-C", str(repository), "show", f"{row['commit']}:{row['source']}"],
                                   capture_output=True)
            if shown.returncode:
                item.fail(f"{row['file']}: git show {row['commit']}:{row['source']} failed")
            elif hashlib.sha256(shown.stdout).hexdigest() != full:
                item.fail(f"{row['file']}: differs from {row['source']} at commit {row['commit']}")
            else:
                item.note(f"{row['file']}: equals {row['source']} at commit {row['commit']}")
    item.figures["files"] = len(rows)
    item.figures["checksums_matched"] = matched
    item.note(f"{matched} of {len(rows)} checksums recomputed and equal to the manifest's (sha256, first 16 digits)")


# LEF and DEF

def read_lef_macro(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, expected one")
    name = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    macro = {"name": name, "size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)),
             "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [round(float(value) * 1000) for value in words[1:] if not value.isalpha()][-4:]
            rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                    max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].add((layer, rect))
        elif words[0] == "POLYGON":
            raise ValueError(f"{path}: polygons are not compared")
    return macro


def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turned(x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in points]
    ys = [y + origin[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path, via_layers):
    """Die area, pins with their shapes in the die's frame, and the layers that wires and vias use."""
    found = {"units": None, "die": None, "pins": {}, "wire_layers": set(), "via_layers": set(),
             "design": None, "components": None, "component_lines": 0}
    section = None
    statement = []
    vias = dict(via_layers)
    via_name = None
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN":
                    found["design"] = words[1]
                elif head == "UNITS":
                    found["units"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    found["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head in ("PINS", "NETS", "SPECIALNETS", "VIAS", "COMPONENTS"):
                    section = head
                    if head == "COMPONENTS":
                        found["components"] = int(words[1])
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS" and statement:
                    add_pin(found, statement)
                section = None
                statement = []
                continue
            if section == "PINS":
                if head == "-" and statement:
                    add_pin(found, statement)
                    statement = []
                statement.extend(words)
            elif section == "COMPONENTS":
                if head == "-":
                    found["component_lines"] += 1
            elif section == "VIAS":
                if head == "-":
                    via_name = words[1]
                    vias[via_name] = set()
                for match in re.finditer(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", line):
                    vias[via_name].add(match.group(1))
                layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if layers:
                    vias[via_name].update(layers.groups())
            elif section in ("NETS", "SPECIALNETS"):
                for match in re.finditer(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\S+)", line):
                    found["wire_layers"].add(match.group(1))
                for word in words:
                    if word in vias:
                        found["via_layers"].update(vias[word])
    return found


def add_pin(found, words):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "net": None, "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NET":
                pin["net"] = words[index + 2]
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "PORT":
                port = {"shapes": [], "origin": None, "orient": None}
                pin["ports"].append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "origin": None, "orient": None}
                    pin["ports"].append(port)
                numbers = []
                cursor = index + 3
                while len(numbers) < 4 and cursor < len(words):
                    if re.fullmatch(r"-?\d+", words[cursor]):
                        numbers.append(int(words[cursor]))
                    elif words[cursor] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        cursor += 1
                    cursor += 1
                port["shapes"].append((words[index + 2], tuple(numbers)))
            elif key in ("FIXED", "PLACED", "COVER"):
                numbers = [int(words[index + 3]), int(words[index + 4])]
                port["origin"] = tuple(numbers)
                port["orient"] = words[index + 6]
            elif key in ("POLYGON", "VIA"):
                raise ValueError(f"DEF pin {name}: {key} shapes are not compared")
        index += 1
    shapes = set()
    for each in pin["ports"]:
        if each["origin"] is None:
            raise ValueError(f"DEF pin {name} has a port without a placement")
        for layer, rect in each["shapes"]:
            shapes.add((layer, transform(rect, each["origin"], each["orient"])))
    pin["shapes"] = shapes
    found["pins"][name] = pin


def read_tech_vias(tech_lef):
    vias = {}
    name = None
    routing = []
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
            routing.append(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = set()
        elif words[0] == "LAYER" and name is not None:
            vias[name].add(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return vias, routing


def covered_fraction(rects, box):
    """Share of the box that the union of rectangles covers, by coordinate compression."""
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    if not clipped:
        return 0.0
    xs = sorted({value for r in clipped for value in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area / ((box[2] - box[0]) * (box[3] - box[1]))


def check_lef(item, lef_path, def_path, tech_lef, free_layers):
    vias, routing = read_tech_vias(tech_lef)
    macro = read_lef_macro(lef_path)
    layout = read_def(def_path, vias)
    if layout["units"] != 1000:
        raise ValueError(f"DEF units {layout['units']}, expected 1000 a micron")
    if macro["name"] != layout["design"]:
        item.fail(f"LEF macro {macro['name']}, DEF design {layout['design']}")
    die = layout["die"]
    origin_moved = die[0] != 0 or die[1] != 0
    size = (die[2] - die[0], die[3] - die[1])
    item.figures["lef_size_um"] = [value / 1000 for value in macro["size"]]
    item.figures["def_die_um"] = [value / 1000 for value in size]
    if macro["size"] != size or origin_moved:
        item.fail(f"LEF size {macro['size'][0] / 1000} x {macro['size'][1] / 1000} um, DEF die {die}")
    else:
        item.note(f"size: LEF {size[0] / 1000} x {size[1] / 1000} um equals the DEF's die area")

    # Pins
    lef_pins = macro["pins"]
    def_pins = layout["pins"]
    only_lef = sorted(set(lef_pins) - set(def_pins))
    only_def = sorted(set(def_pins) - set(lef_pins))
    if only_lef:
        item.fail(f"{len(only_lef)} LEF pins not in the DEF: {' '.join(only_lef[:10])}")
    if only_def:
        item.fail(f"{len(only_def)} DEF pins not in the LEF: {' '.join(only_def[:10])}")
    differ = {"direction": [], "use": [], "shapes": []}
    shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            differ["direction"].append(f"{name} ({lef_pin['direction']}/{def_pin['direction']})")
        if lef_pin["use"] != def_pin["use"]:
            differ["use"].append(f"{name} ({lef_pin['use']}/{def_pin['use']})")
        if lef_pin["shapes"] != def_pin["shapes"]:
            differ["shapes"].append(name)
        shapes += len(lef_pin["shapes"])
        for layer, rect in lef_pin["shapes"]:
            if not (die[0] <= rect[0] and die[1] <= rect[1] and rect[2] <= die[2] and rect[3] <= die[3]):
                differ["shapes"].append(f"{name} outside the die")
    for key, names in differ.items():
        if names:
            item.fail(f"{len(names)} pins differ in {key}: {' '.join(names[:10])}")
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    signals = len(lef_pins) - len(supplies)
    pin_layers = sorted({layer for pin in lef_pins.values() for layer, _ in pin["shapes"]})
    item.figures.update({"lef_pins": len(lef_pins), "def_pins": len(def_pins), "supply_pins": supplies,
                         "pin_shapes": shapes, "pin_layers": pin_layers})
    item.note(f"pins: {signals} signal and {len(supplies)} supply ({' '.join(supplies)}) in the LEF, {len(def_pins)} in the DEF; "
              f"name, direction, use and every rectangle compared ({shapes} shapes on {' '.join(pin_layers)}, "
              f"DEF shapes moved to their placement and orientation, exact to 1 nm)")

    # Obstructions against the routing
    used = sorted((layout["wire_layers"] | layout["via_layers"]) & set(routing), key=routing.index)
    cuts = sorted((layout["wire_layers"] | layout["via_layers"]) - set(routing))
    item.figures["def_routing_layers"] = used
    item.figures["lef_obstruction_layers"] = sorted(macro["obs"])
    short = []
    for layer in used:
        share = covered_fraction(macro["obs"].get(layer, []), die)
        if share < 1.0:
            short.append(f"{layer} {share:.1%}")
    if short:
        item.fail(f"obstructions cover less than the die on routed layers: {', '.join(short)}")
    else:
        item.note(f"obstructions: the DEF routes on {' '.join(used)} (cuts {' '.join(cuts) or 'none'}); "
                  f"the LEF blocks the whole die on each of them (obstruction layers {' '.join(sorted(macro['obs']))})")
    for layer in free_layers:
        blocked = macro["obs"].get(layer)
        pins_there = [name for name, pin in lef_pins.items() if any(shape[0] == layer for shape in pin["shapes"])]
        if blocked or pins_there or layer in used:
            item.fail(f"{layer} is not free: {len(blocked or [])} obstructions, {len(pins_there)} pins, "
                      f"{'used' if layer in used else 'unused'} by the DEF")
        else:
            item.note(f"{layer}: free in the LEF (no obstruction or pin) and unused by the DEF's routing")


# Liberty and netlist

def read_liberty_cell(path, cell):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        low = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        high = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if low and high:
            types[match.group(1)] = abs(int(low.group(1)) - int(high.group(1))) + 1
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        raise ValueError(f"{path} has no cell {cell}")
    body = text[start.end():]
    pins = {}
    depth = 0
    for match in re.finditer(r'(\{|\})|\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)|bus_type\s*:\s*"?(\w+)"?', body):
        if match.group(1) == "{":
            depth += 1
        elif match.group(1) == "}":
            depth -= 1
            if depth == 0:
                break
        elif match.group(2) and depth == 1:
            pins[match.group(3)] = 1
            last = match.group(3)
        elif match.group(4) and depth == 2:
            if match.group(4) not in types:
                raise ValueError(f"{path}: bus type {match.group(4)} has no width")
            pins[last] = types[match.group(4)]
    return pins


def expression_width(expression, wires):
    expression = expression.strip()
    if not expression:
        return 0
    if expression.startswith("{"):
        return sum(expression_width(part, wires) for part in split_top(expression[1:-1]))
    constant = re.fullmatch(r"(\d+)'[bhdo][0-9a-fA-FxXzZ_]+", expression)
    if constant:
        return int(constant.group(1))
    ranged = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        return abs(int(ranged.group(2)) - int(ranged.group(3))) + 1
    if re.fullmatch(r"\\?\S+\s*\[\d+\]", expression) or expression.startswith("\\"):
        return 1
    return wires.get(expression, 1)


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def netlist_block_connections(netlist, block):
    """Each instance of the block with its named connections and their widths."""
    text = Path(netlist).read_text()
    wires = {}
    for match in re.finditer(r"^\s*(?:wire|input|output|inout)\s*\[(\d+):(\d+)\]\s*([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            wires[name.strip()] = abs(int(match.group(1)) - int(match.group(2))) + 1
    found = {}
    for match in re.finditer(r"^\s*%s\s+(\S+)\s*\((.*?)\);\s*$" % re.escape(block), text, re.M | re.S):
        connections = {}
        for port in re.finditer(r"\.(\\?[\w\[\]$]+)\s*\(", match.group(2)):
            depth, cursor = 1, port.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(match.group(2)[cursor], 0)
                cursor += 1
            connections[port.group(1)] = expression_width(match.group(2)[port.end():cursor - 1], wires)
        found[match.group(1)] = connections
    return found


def compare_block_pins(item, netlist, liberty, block):
    pins = read_liberty_cell(liberty, block)
    instances = netlist_block_connections(netlist, block)
    if not instances:
        raise ValueError(f"no instance of {block} in {netlist}")
    for instance, connections in sorted(instances.items()):
        missing = sorted(port for port in connections if port not in pins)
        unused = sorted(port for port in pins if connections.get(port, 0) == 0)
        wrong = sorted(f"{port} ({connections[port]}/{pins[port]})" for port in connections
                       if port in pins and connections[port] not in (0, pins[port]))
        if missing:
            item.fail(f"{instance}: the netlist connects {len(missing)} pins that the Liberty lacks: {' '.join(missing[:10])}")
        if unused:
            item.fail(f"{instance}: {len(unused)} Liberty pins that the netlist leaves open: {' '.join(unused[:10])}")
        if wrong:
            item.fail(f"{instance}: {len(wrong)} buses of another width: {' '.join(wrong[:10])}")
    bits = sum(pins.values())
    item.figures["slice_liberty_pins"] = len(pins)
    item.figures["slice_liberty_bits"] = bits
    item.note(f"slice pins: the Liberty's {len(pins)} pins and buses ({bits} bits) against the netlist's connections "
              f"of {len(instances)} instances ({' '.join(sorted(instances))}), by name and width")


# OpenROAD sessions

def cell_libraries(platform, corner):
    nldm = Path(platform) / "lib" / "NLDM"
    found = []
    for group in CELL_SETS:
        matches = sorted(nldm.glob(f"asap7sc7p5t_{group}_LVT_{corner}_nldm_*.lib*"))
        if len(matches) != 1:
            raise FileNotFoundError(f"{len(matches)} Liberty files for {group} LVT {corner} in {nldm}")
        found.append(str(matches[0]))
    return found


def sram_libraries(platform):
    return [str(Path(platform) / "lib" / "NLDM" / f"{name}.lib") for name in SRAMS]


def session(args, label, settings):
    log = args.out / f"{label}.log"
    environment = dict(os.environ, READ_LABEL=label, READ_OUT=str(args.out), **settings)
    command = [args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(args.tcl)]
    with open(log, "w") as stream:
        stream.write(" ".join(f"{key}='{value}'" for key, value in settings.items()) + " " + " ".join(command) + "\n")
        stream.flush()
        try:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return parse_session(label, log, status)


def parse_session(label, log, status):
    result = {"label": label, "log": str(log), "status": status, "values": {}, "clocks": [], "blocks": [],
              "sdc_warnings": [], "spef_warnings": [], "errors": []}
    window = None
    for line in Path(log).read_text(errors="replace").splitlines()[1:]:
        prefix = f"handoff_read: {label} "
        if line.startswith(prefix):
            key, _, value = line[len(prefix):].partition(" ")
            if key in ("sdc_start", "spef_start"):
                window = key[:-6]
            elif key in ("sdc_end", "spef_end"):
                window = None
            elif key == "clock":
                result["clocks"].append(value.split())
            elif key == "block_pins":
                result["blocks"].append(value.split())
            elif key == "error":
                result["errors"].append(value)
            else:
                result["values"][key] = value
            continue
        if "[ERROR" in line or line.startswith("Error"):
            result["errors"].append(line.strip())
        if window and ("WARNING" in line or "Warning" in line or "not found" in line):
            result[f"{window}_warnings"].append(line.strip())
    if status != 0:
        result["errors"].append(f"openroad ended with {status}")
    if "done" not in result["values"]:
        result["errors"].append("the session did not reach its end")
    return result


def session_failures(item, result):
    for error in result["errors"][:5]:
        item.fail(f"{result['label']}: {error} (log {result['log']})")
    return bool(result["errors"])


def judge_timing(item, result, corner, signoff):
    values = result["values"]
    if session_failures(item, result):
        return
    unlinked = int(values["unlinked"].split()[0])
    if unlinked:
        item.fail(f"{unlinked} instances without a Liberty cell: {values['unlinked']}")
    for block in result["blocks"]:
        if int(block[2]):
            item.fail(f"{block[0]}: {block[2]} of {block[1]} Liberty pins have no net: {' '.join(block[3:])}")
    setup, hold = float(values["setup_ps"]), float(values["hold_ps"])
    unconstrained = int(values["unconstrained"])
    item.figures.update({"setup_ps": setup, "hold_ps": hold, "unconstrained_endpoints": unconstrained,
                         "instances": int(values["instances"]), "unlinked": unlinked,
                         "clocks": [clock[0] for clock in result["clocks"]]})
    item.note(f"linked: {values['instances']} instances, {unlinked} without a Liberty cell; "
              f"{len(result['blocks'])} slice instances with every Liberty pin on a net")
    item.note(f"setup WNS {setup:+.1f} ps, hold WNS {hold:+.1f} ps, {unconstrained} unconstrained endpoints "
              f"(func SDC, {LIBERTY_CORNERS.get(corner, corner)} SPEF, clocks propagated)")
    key = LIBERTY_CORNERS[corner]
    reference = {side: signoff.get(f"{side}_slack_func_{key}_ns") for side in ("setup", "hold")}
    if None in reference.values():
        item.note(f"sign-off gives no func {key} figure to compare")
        return
    setup_gap = setup - reference["setup"] * 1000
    hold_gap = hold - reference["hold"] * 1000
    item.figures.update({"signoff_setup_ps": round(reference["setup"] * 1000, 2),
                         "signoff_hold_ps": round(reference["hold"] * 1000, 2),
                         "setup_difference_ps": round(setup_gap, 2), "hold_difference_ps": round(hold_gap, 2)})
    item.note(f"against sign-off's func {key}: setup {reference['setup'] * 1000:+.2f} ps, hold {reference['hold'] * 1000:+.2f} ps; "
              f"difference {setup_gap:+.2f} and {hold_gap:+.2f} ps"
              + ("" if abs(setup_gap) <= 1 and abs(hold_gap) <= 1 else " (finding: more than 1 ps apart)"))


def judge_spef(item, result, spef_file):
    if session_failures(item, result):
        return
    values = result["values"]
    unannotated, partly, loadless, missing = (int(value) for value in values["annotation"].split()[:4])
    if missing:
        item.fail(f"{missing} loaded nets without parasitics: {' '.join(values['annotation'].split()[4:])}")
    if result["spef_warnings"]:
        item.fail(f"{len(result['spef_warnings'])} warnings while reading the SPEF: {result['spef_warnings'][0]}")
    names = spef_net_count(spef_file)
    item.figures.update({"netlist_nets": int(values["nets"]), "spef_nets": names, "unannotated_drivers": unannotated,
                         "partly_annotated": partly, "drivers_without_load": loadless, "missing": missing})
    item.note(f"{names} SPEF nets read onto {values['nets']} netlist nets: {missing} loaded nets unannotated, "
              f"{partly} partly annotated, {len(result['spef_warnings'])} SPEF names without a net "
              f"({loadless} drivers with no load are left out, since they have no parasitics)")


def spef_net_count(path):
    count = 0
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*D_NET"):
                count += 1
    return count


def judge_sdc(item, result):
    if session_failures(item, result):
        return
    if result["sdc_warnings"]:
        item.fail(f"{len(result['sdc_warnings'])} warnings while reading the SDC: {' | '.join(result['sdc_warnings'][:3])}")
    if not result["clocks"]:
        item.fail("no clock defined")
    clocks = [f"{name} {float(period):g} ps at {source}" for name, period, source in result["clocks"]]
    item.figures["clocks"] = clocks
    item.note(f"read with no warning: {'; '.join(clocks)}" if not result["sdc_warnings"] else f"clocks: {'; '.join(clocks)}")


def judge_liberty_load(item, result, ports):
    if session_failures(item, result):
        return
    values = result["values"]
    if int(values["unlinked"].split()[0]):
        item.fail(f"instances without a Liberty cell: {values['unlinked']}")
    item.note(f"loaded in a session of its own and linked to the top's netlist as a cell with the netlist's {ports} ports and buses")


# GDS

def check_gds(item, gds, def_path):
    layout = read_def_header(def_path)
    script = (
        "import sys, klayout.db as db\n"
        "layout = db.Layout()\n"
        "layout.read(sys.argv[1])\n"
        "tops = layout.top_cells()\n"
        "for cell in tops:\n"
        "    box = cell.bbox()\n"
        "    print('top', cell.name, box.left, box.bottom, box.right, box.top, layout.dbu)\n"
        "print('cells', layout.cells())\n"
    )
    python = os.environ.get("PYTHON_EXE", "python3")
    done = subprocess.run([python, "-c", script, str(gds)], capture_output=True, text=True, timeout=1200)
    if done.returncode:
        raise RuntimeError(f"KLayout could not read {gds}: {done.stderr.strip()[-300:]}")
    tops = [line.split() for line in done.stdout.splitlines() if line.startswith("top ")]
    cells = int(re.search(r"cells (\d+)", done.stdout).group(1))
    if len(tops) != 1:
        item.fail(f"{len(tops)} top cells: {' '.join(top[1] for top in tops)}")
        return
    _, name, left, bottom, right, top, dbu = tops[0]
    box = tuple(round(int(value) * float(dbu) * 1000) for value in (left, bottom, right, top))
    item.figures.update({"top_cell": name, "bbox_um": [value / 1000 for value in box], "cells": cells,
                         "def_die_um": [value / 1000 for value in layout["die"]]})
    if name != layout["design"]:
        item.fail(f"top cell {name}, DEF design {layout['design']}")
    if box != layout["die"]:
        item.fail(f"bounding box {[value / 1000 for value in box]} um, DEF die {[value / 1000 for value in layout['die']]} um")
    if item.passed is not False:
        item.note(f"opens in KLayout: one top cell {name} of {cells} cells, bounding box "
                  f"({box[0] / 1000}, {box[1] / 1000}) to ({box[2] / 1000}, {box[3] / 1000}) um, equal to the DEF's die area")


def read_def_header(path):
    found = {"design": None, "die": None, "components": None}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                found["design"] = words[1]
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                found["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                found["components"] = int(words[1])
                break
    return found


def check_eco_def(item, eco_def, slice_def):
    eco = read_def(eco_def, {})
    frozen = read_def_header(slice_def)
    item.figures.update({"design": eco["design"], "components": eco["components"],
                         "component_lines": eco["component_lines"], "pins": len(eco["pins"])})
    if eco["design"] != "ambr_slice":
        item.fail(f"design {eco['design']}, expected ambr_slice")
    if eco["die"] != frozen["die"]:
        item.fail(f"die {eco['die']}, the frozen slice's {frozen['die']}")
    if eco["components"] != eco["component_lines"]:
        item.fail(f"COMPONENTS {eco['components']} declared, {eco['component_lines']} listed")
    if item.passed is not False:
        item.note(f"DEF reads back: design {eco['design']}, die equal to the frozen slice's, "
                  f"{eco['component_lines']} components as declared, {len(eco['pins'])} pins")


# Reports kept in the hand-off

def check_flat_log(item, log, report):
    text = Path(log).read_text()
    label = re.search(r"flat_timing: (\w+): pass$", text, re.M)
    setup = re.search(r"flat_timing: \w+: setup WNS (\S+) ps", text)
    hold = re.search(r"flat_timing: \w+: hold WNS (\S+) ps", text)
    if not (label and setup and hold):
        item.fail(f"{Path(log).name}: no pass line or no WNS figures")
        return
    paths = Path(report).read_text()
    kinds = [side for side in ("max", "min") if f"Path Type: {side}" in paths]
    if kinds != ["max", "min"]:
        item.fail(f"{Path(report).name}: paths of {' '.join(kinds) or 'neither side'} only")
    item.figures.update({"setup_ps": float(setup.group(1)), "hold_ps": float(hold.group(1))})
    item.note(f"{label.group(1)}: log reads pass, setup WNS {setup.group(1)} ps, hold WNS {hold.group(1)} ps; "
              f"the paths report holds max and min paths")


def check_budgets(item, log, ports, toml_file):
    text = Path(log).read_text()
    if not re.search(r"\bpass\b", text.splitlines()[-1] if text.strip() else ""):
        item.fail(f"{Path(log).name}: its last line is no pass: {text.splitlines()[-1] if text.strip() else 'empty'}")
    rows = [line for line in Path(ports).read_text().splitlines() if line and not line.startswith("#")]
    if not rows or rows[0].split("\t")[:2] != ["instance", "port"]:
        item.fail(f"{Path(ports).name}: no header")
    import tomllib
    with open(toml_file, "rb") as stream:
        tables = tomllib.load(stream)
    port_tables = len(tables.get("timing", {}).get("port", []))
    if not port_tables:
        item.fail(f"{Path(toml_file).name}: no timing.port table")
    item.figures.update({"port_paths": len(rows) - 1, "timing_port_tables": port_tables})
    item.note(f"budget log ends in pass; {len(rows) - 1} slice port paths in func_SS.ports.tsv; "
              f"{port_tables} timing.port tables in the slice configuration")


# Run

def main():
    parser = argparse.ArgumentParser(description="read every hand-off view back once")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--signoff-report", type=Path, required=True, help="the top's sign-off report.json")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--tcl", type=Path, default=Path(__file__).with_name("handoff_read.tcl"))
    parser.add_argument("--repository", type=Path, default=Path("."))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", default="", help="item names, comma-separated")
    parser.add_argument("--expect-fail", default="", help="pass only if every item named fails")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    args.out = args.out.resolve()
    handoff = args.handoff.resolve()
    only = set(filter(None, args.only.split(",")))
    wanted = lambda name: not only or name in only
    tech_lef = args.platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lef = args.platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"
    items = []
    views = {}

    def view(file, check, item):
        views.setdefault(file, []).append((check, item))

    say(f"hand-off {handoff}")
    rows = read_manifest(handoff)
    listed = {row["file"] for row in rows}
    hashes = {}

    # 6. checksums
    if wanted("manifest"):
        item = run_item(Item("manifest", "checksums recomputed against the manifest"), check_manifest,
                        handoff, rows, args.repository, hashes)
        items.append(item)
        for row in rows:
            view(row["file"], "sha256 against the manifest" + (", and equal to the committed file"
                                                                if row["run"].startswith("committed") else ""), item)

    # 1. slice LEF
    if wanted("lef_slice"):
        item = run_item(Item("lef_slice", f"slice LEF against the routed slice DEF {args.slice_def}"), check_lef,
                        handoff / "ambr_slice/ambr_slice.lef", args.slice_def, tech_lef, ["M7", "M8", "M9"])
        items.append(item)
        view("ambr_slice/ambr_slice.lef", "pins, size and obstructions against the routed DEF", item)
    if "ambr_top/ambr_top.lef" in listed and wanted("lef_top"):
        item = run_item(Item("lef_top", f"top LEF against the top DEF {args.top_def}"), check_lef,
                        handoff / "ambr_top/ambr_top.lef", args.top_def, tech_lef, [])
        items.append(item)
        view("ambr_top/ambr_top.lef", "pins, size and obstructions against the top DEF", item)

    # OpenROAD sessions, two at a time
    sessions = {}
    top_lefs = f"{tech_lef} {cell_lef} {handoff / 'ambr_slice/ambr_slice.lef'}"
    slice_lefs = " ".join([str(tech_lef), str(cell_lef)] + [str(args.platform / "lef" / f"{name}.lef") for name in SRAMS])
    for corner, key in LIBERTY_CORNERS.items():
        if wanted(f"liberty_{corner}") or wanted(f"spef_ambr_top_{key}"):
            sessions[f"top_{key}"] = dict(
                READ_LIBS=" ".join(cell_libraries(args.platform, key) + [str(handoff / f"ambr_slice/ambr_slice_{corner}.lib")]
                                   + sram_libraries(args.platform)),
                READ_LEFS=top_lefs, READ_NETLIST=str(handoff / "ambr_top/ambr_top.v"), READ_TOP="ambr_top",
                READ_SPEF=str(handoff / f"ambr_top/ambr_top_{key}.spef"), READ_SDC=str(handoff / "ambr_top/ambr_top.func.sdc"),
                READ_BLOCK="ambr_slice", READ_TIMING="1")
        if wanted(f"spef_ambr_slice_{key}"):
            sessions[f"slice_{key}"] = dict(
                READ_LIBS=" ".join(cell_libraries(args.platform, key) + sram_libraries(args.platform)),
                READ_LEFS=slice_lefs, READ_NETLIST=str(handoff / "ambr_slice/ambr_slice.v"), READ_TOP="ambr_slice",
                READ_SPEF=str(handoff / f"ambr_slice/ambr_slice_{key}.spef"))
    for level in LEVELS:
        for mode in MODES:
            if wanted(f"sdc_{level}_{mode}"):
                libs = cell_libraries(args.platform, "SS") + sram_libraries(args.platform)
                if level == "ambr_top":
                    libs.append(str(handoff / "ambr_slice/ambr_slice_slow.lib"))
                sessions[f"sdc_{level}_{mode}"] = dict(
                    READ_LIBS=" ".join(libs), READ_LEFS=top_lefs if level == "ambr_top" else slice_lefs,
                    READ_NETLIST=str(handoff / f"{level}/{level}.v"), READ_TOP=level,
                    READ_SDC=str(handoff / f"{level}/{level}.{mode}.sdc"))
    for corner in LIBERTY_CORNERS:
        if f"ambr_top/ambr_top_{corner}.lib" in listed and wanted(f"liberty_top_{corner}"):
            sessions[f"toplib_{corner}"] = dict(
                READ_LIBS=str(handoff / f"ambr_top/ambr_top_{corner}.lib"), READ_LEFS=f"{tech_lef} {handoff / 'ambr_top/ambr_top.lef'}",
                READ_NETLIST=str(args.out / "ambr_top_shell.v"), READ_TOP="ambr_top_shell")
    if any(label.startswith("toplib_") for label in sessions):
        write_shell(handoff / "ambr_top/ambr_top.v", args.out / "ambr_top_shell.v")
    results = {}
    say(f"{len(sessions)} OpenROAD sessions, {args.threads} at a time: {' '.join(sessions)}")
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        futures = {pool.submit(session, args, label, settings): label for label, settings in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            label = futures[future]
            results[label] = future.result()
            say(f"session {label}: {'ended' if not results[label]['errors'] else 'FAILED'} (log {results[label]['log']})")

    signoff = {}
    try:
        signoff = json.loads(args.signoff_report.read_text())["figures"]
    except Exception as error:
        say(f"no sign-off figures from {args.signoff_report}: {error}")

    # 2. timing of the top with each slice Liberty
    for corner, key in LIBERTY_CORNERS.items():
        name = f"liberty_{corner}"
        if not wanted(name):
            continue
        item = Item(name, f"top netlist with the slice's {corner} Liberty and the {key} cell libraries, func SDC, {key} SPEF")
        run_item(item, lambda item: (compare_block_pins(item, handoff / "ambr_top/ambr_top.v",
                                                        handoff / f"ambr_slice/ambr_slice_{corner}.lib", "ambr_slice"),
                                     judge_timing(item, results[f"top_{key}"], corner, signoff)))
        items.append(item)
        view(f"ambr_slice/ambr_slice_{corner}.lib", f"linked with the top's netlist and timed at {key}", item)
        view("ambr_top/ambr_top.v", f"linked with the {corner} Liberty", item)
        if corner == "slow":
            view("ambr_top/ambr_top.func.sdc", "read in each timing session", item)

    # 3. parasitics
    digests = {}
    for level in LEVELS:
        for key in LIBERTY_CORNERS.values():
            name = f"spef_{level}_{key}"
            file = f"{level}/{level}_{key}.spef"
            if not wanted(name):
                continue
            label = f"top_{key}" if level == "ambr_top" else f"slice_{key}"
            item = Item(name, f"{file} read onto {level}.v")
            run_item(item, lambda item: judge_spef(item, results[label], handoff / file))
            items.append(item)
            view(file, "every loaded net annotated, every SPEF net found", item)
            if level == "ambr_slice":
                view("ambr_slice/ambr_slice.v", f"linked and annotated at {key}", item)
            digests.setdefault(level, {})[key] = hashes.get(file) or sha256(handoff / file)
    for level, by_corner in digests.items():
        if len(by_corner) == 3:
            same = len(set(by_corner.values())) == 1
            finding = (f"finding: {level}'s SS, TT and FF SPEF are the same file (full sha256 {next(iter(by_corner.values()))[:16]}...): "
                       "one extraction serves every corner" if same else f"{level}'s corner SPEF differ")
            say(finding)
            for item in items:
                if item.name.startswith(f"spef_{level}_"):
                    item.note(finding)
                    item.figures["same_as_other_corners"] = same

    # 4. constraints
    for level in LEVELS:
        for mode in MODES:
            name = f"sdc_{level}_{mode}"
            if not wanted(name):
                continue
            item = Item(name, f"{level}.{mode}.sdc read on {level}.v")
            run_item(item, lambda item: judge_sdc(item, results[name]))
            items.append(item)
            view(f"{level}/{level}.{mode}.sdc", "read on its netlist, no unmatched object", item)

    # 5. layouts
    for level, def_path in (("ambr_top", args.top_def), ("ambr_slice", args.slice_def)):
        name = f"gds_{level}"
        if wanted(name):
            item = run_item(Item(name, f"{level}.gds in KLayout against {def_path}"), check_gds,
                            handoff / f"{level}/{level}.gds", def_path)
            items.append(item)
            view(f"{level}/{level}.gds", "opens in KLayout, top cell and bounding box against the DEF", item)
    if wanted("eco_def"):
        item = run_item(Item("eco_def", "ECO DEF read back"), check_eco_def, handoff / "eco/ambr_slice_eco.def", args.slice_def)
        items.append(item)
        view("eco/ambr_slice_eco.def", "design, die and component count read back", item)

    # Reports and budgets
    for run in ("func_SS", "func_FF", "shift_SS", "shift_FF"):
        name = f"flat_{run}"
        if wanted(name):
            item = run_item(Item(name, f"flat timing {run} log and paths"), check_flat_log,
                            handoff / f"timing/flat_{run}.log", handoff / f"timing/flat_{run}.paths.rpt")
            items.append(item)
            view(f"timing/flat_{run}.log", "verdict and WNS parsed", item)
            view(f"timing/flat_{run}.paths.rpt", "max and min paths present", item)
    if wanted("budgets"):
        item = run_item(Item("budgets", "budget log, port table and slice budgets"), check_budgets,
                        handoff / "budgets/budget.log", handoff / "budgets/func_SS.ports.tsv", handoff / "budgets/ambr_slice.toml")
        items.append(item)
        for file in ("budgets/budget.log", "budgets/func_SS.ports.tsv", "budgets/ambr_slice.toml"):
            view(file, "parsed", item)

    # Top views written for the hand-off
    header = re.search(r"module\s+ambr_top\s*\((.*?)\);", (handoff / "ambr_top/ambr_top.v").read_text(), re.S)
    ports = len(header.group(1).split(",")) if header else 0
    for corner in LIBERTY_CORNERS:
        label = f"toplib_{corner}"
        if label in results:
            item = Item(f"liberty_top_{corner}", f"ambr_top_{corner}.lib loads")
            run_item(item, lambda item: judge_liberty_load(item, results[label], ports))
            items.append(item)
            view(f"ambr_top/ambr_top_{corner}.lib", "loads and links as a cell", item)

    # One line a view
    unchecked = {
        "eco/ambr_slice_eco.odb": "unchecked beyond its checksum: a database of the placer's own format, read only by that tool",
        "eco/rtl.patch": "unchecked beyond its checksum and the committed file: not applied here",
        "eco/bench.patch": "unchecked beyond its checksum and the committed file: not applied here",
        "eco/specification.patch": "unchecked beyond its checksum and the committed file: not applied here",
        "ambr_top/ambr_top.shift.sdc": None,
    }
    lines = []
    for row in rows:
        checks = views.get(row["file"], [])
        if checks:
            result = "FAIL" if any(not item.passed for _, item in checks) else "pass"
            text = "; ".join(f"{check} [{item.name}: {'pass' if item.passed else 'FAIL'}]" for check, item in checks)
        else:
            result = "unchecked"
            text = unchecked.get(row["file"]) or "not selected in this run"
        if row["file"] in unchecked and unchecked[row["file"]] and checks:
            text += f"; {unchecked[row['file']]}"
        lines.append({"file": row["file"], "commit": row["commit"], "run": row["run"], "sha256": row["sha256"],
                      "result": result, "checks": text})

    failed = [item.name for item in items if not item.passed]
    report = {"handoff": str(handoff), "items": [vars(item) | {"views": None} for item in items], "views": lines,
              "failed": failed}
    (args.out / "handoff_check.json").write_text(json.dumps(report, indent=1, default=list))
    with open(args.out / "handoff_check.txt", "w") as stream:
        for item in items:
            stream.write(f"{'PASS' if item.passed else 'FAIL'} {item.name}: {item.title}\n")
            for line in item.lines:
                stream.write(f"    {line}\n")
        stream.write("\nview\tresult\tchecks\n")
        for line in lines:
            stream.write(f"{line['file']}\t{line['result']}\t{line['checks']}\n")
    for line in lines:
        say(f"view {line['file']}: {line['result']}: {line['checks']}")
    say(f"report {args.out / 'handoff_check.txt'}")

    if args.expect_fail:
        expected = args.expect_fail.split(",")
        missed = [name for name in expected if name not in failed and name in {item.name for item in items}]
        absent = [name for name in expected if name not in {item.name for item in items}]
        for name in expected:
            say(f"damaged {name}: {'failed, as it must' if name in failed else 'NOT failed'}")
        if missed or absent:
            say(f"FAIL: damaged checks that passed or did not run: {' '.join(missed + absent)}")
            return 1
        say(f"pass: all {len(expected)} damaged checks failed")
        return 0
    say(f"{len(items) - len(failed)} of {len(items)} checks pass" + (f"; FAIL: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


def write_shell(netlist, shell):
    """A netlist that instantiates the top once, so that its Liberty cell is linked by every port."""
    text = Path(netlist).read_text()
    header = re.search(r"module\s+ambr_top\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    widths = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in match.group(4).split(","):
            widths[name.strip()] = (match.group(1), match.group(2), match.group(3))
    declarations = []
    for name in ports:
        direction, high, low = widths[name]
        declarations.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    shell.write_text(f"module ambr_top_shell ({', '.join(ports)});\n" + "\n".join(declarations)
                     + f"\n  ambr_top u_top (\n{connections});\nendmodule\n")


if __name__ == "__main__":
    sys.exit(main())
