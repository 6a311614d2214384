#!/usr/bin/env python3
# =========================================================================
#  check_floorplan.py                 placed design against the floorplan
# =========================================================================

import argparse
import re
import sys
from collections import defaultdict

# -------------------------------------------------------------------------
#  LEF
# -------------------------------------------------------------------------


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}
        self.signal_left = None


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        pin_use = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    pin_use = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    master.directions[pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin_use = words[1]
                elif words[0] == "RECT" and pin is not None and pin_use == "SIGNAL":
                    x0 = float(words[1])
                    master.signal_left = x0 < master.width / 2 if master.signal_left is None \
                        else master.signal_left and x0 < master.width / 2
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# -------------------------------------------------------------------------
#  DEF
# -------------------------------------------------------------------------


def plain(name):
    return name.replace("\\", "")


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = defaultdict(dict)
        self.wires = []
        self.special_wires = []
        self.blockages = []
        self.regions = {}
        self.groups = {}


def statements(lines, start):
    text = []
    index = start + 1
    while not lines[index].startswith("END "):
        text.append(lines[index])
        index += 1
    return [item.split() for item in " ".join(text).split(";") if item.strip()], index


def points_of(tokens):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            points.append(tokens[index + 1:index + 3])
            index += 4
        else:
            index += 1
    return points


def wire_segments(tokens, units, special):
    segments = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW") or index + 1 >= len(tokens):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        width = 0.0
        if special and index < len(tokens) and re.match(r"^-?\d+$", tokens[index]):
            width = float(tokens[index]) / units
            index += 1
        previous = None
        while index < len(tokens) and tokens[index] != "NEW":
            word = tokens[index]
            if word == "+":
                if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                break
            if word == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                x = previous[0] if x == "*" else float(x) / units
                y = previous[1] if y == "*" else float(y) / units
                if previous is None:
                    segments.append((layer, x, y, x, y))
                elif previous[1] == y:
                    segments.append((layer, min(previous[0], x), y - width / 2, max(previous[0], x), y + width / 2))
                else:
                    segments.append((layer, x - width / 2, min(previous[1], y), x + width / 2, max(previous[1], y)))
                previous = (x, y)
                index = close + 1
            else:
                index += 1
    return segments


def read_def(path):
    design = Design()
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source]
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        head = words[0]
        if head == "UNITS":
            design.units = float(words[3])
        elif head == "DIEAREA":
            points = [(float(x) / design.units, float(y) / design.units) for x, y in points_of(words)]
            design.die = (points[0][0], points[0][1], points[1][0], points[1][1])
        elif head == "ROW":
            x, y = float(words[3]) / design.units, float(words[4]) / design.units
            count, step = int(words[7]), float(words[11]) / design.units
            design.rows.append((words[2], x, y, x + count * step))
        elif head == "COMPONENTS":
            items, index = statements(lines, index)
            for item in items:
                place = next((word for word in item if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
                entry = {"master": item[2], "status": place, "x": None, "y": None, "orient": None}
                if place and place != "UNPLACED":
                    at = item.index(place)
                    entry.update(x=float(item[at + 2]) / design.units, y=float(item[at + 3]) / design.units,
                                 orient=item[at + 5])
                design.components[item[1]] = entry
        elif head == "PINS":
            items, index = statements(lines, index)
            for item in items:
                name = item[1]
                net = item[item.index("NET") + 1] if "NET" in item else name
                use = item[item.index("USE") + 1] if "USE" in item else "SIGNAL"
                shapes = []
                pending = []
                for at, word in enumerate(item):
                    if word == "LAYER":
                        corner = points_of(item[at + 2:at + 12])
                        pending.append((item[at + 1],) + tuple(float(value) / design.units
                                                               for pair in corner[:2] for value in pair))
                    if word in ("PLACED", "FIXED", "COVER") and pending:
                        x, y = float(item[at + 2]) / design.units, float(item[at + 3]) / design.units
                        for layer, *box in pending:
                            x0, y0, x1, y1 = orient_box(box, item[at + 5])
                            shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
                        pending = []
                design.pins[name] = {"net": net, "use": use, "shapes": shapes}
        elif head == "NETS":
            items, index = statements(lines, index)
            for item in items:
                name = item[1]
                members = []
                at = 2
                while at < len(item) and item[at] == "(":
                    members.append((item[at + 1], item[at + 2]))
                    at += 4
                design.nets[name] = members
                for instance, pin in members:
                    if instance != "PIN":
                        design.net_of[instance][pin] = name
                design.wires += [(name,) + segment for segment in wire_segments(item, design.units, False)]
        elif head == "SPECIALNETS":
            items, index = statements(lines, index)
            for item in items:
                design.special_wires += [(item[1],) + segment
                                         for segment in wire_segments(item, design.units, True)]
        elif head == "BLOCKAGES":
            items, index = statements(lines, index)
            for item in items:
                layer = item[item.index("LAYER") + 1] if "LAYER" in item else "SOFT" if "SOFT" in item else "PLACEMENT"
                corner = points_of(item)
                design.blockages.append((layer,) + tuple(float(v) / design.units for p in corner[:2] for v in p))
        elif head == "REGIONS":
            items, index = statements(lines, index)
            for item in items:
                corner = points_of(item)
                boxes = []
                for first in range(0, len(corner) - 1, 2):
                    boxes.append(tuple(float(v) / design.units for p in corner[first:first + 2] for v in p))
                design.regions[item[1]] = boxes
        elif head == "GROUPS":
            items, index = statements(lines, index)
            for item in items:
                members = []
                region = None
                for at, word in enumerate(item[2:], start=2):
                    if word == "+":
                        if item[at + 1] == "REGION":
                            region = item[at + 2]
                        break
                    members.append(word)
                design.groups[item[1]] = (region, members)
        index += 1
    return design


# -------------------------------------------------------------------------
#  Geometry
# -------------------------------------------------------------------------


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(0.0, width) * max(0.0, height)


def inside_notch(box, notch, tolerance=1e-3):
    return (box[2] > notch[0] + tolerance and box[3] > notch[1] + tolerance
            and box[0] < notch[2] - tolerance and box[1] < notch[3] - tolerance)


def component_box(entry, master):
    if entry["orient"] in ("W", "E", "FW", "FE"):
        return (entry["x"], entry["y"], entry["x"] + master.height, entry["y"] + master.width)
    return (entry["x"], entry["y"], entry["x"] + master.width, entry["y"] + master.height)


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


# -------------------------------------------------------------------------
#  Checks
# -------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []
        self.judged = []

    def result(self, name, passed, detail):
        self.lines.append("%-22s %-4s %s" % (name, "PASS" if passed else "FAIL", detail))
        self.judged.append(name)
        if not passed:
            self.failed.append(name)

    def note(self, text):
        self.lines.append(text)


def read_config(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def row_height(design):
    heights = sorted({row[2] for row in design.rows})
    return min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.27


def check_utilization(design, masters, report, target, tolerance, routed):
    die = design.die
    core = (min(row[1] for row in design.rows), min(row[2] for row in design.rows),
            max(row[3] for row in design.rows), max(row[2] for row in design.rows) + row_height(design))
    margin = core[0] - die[0]
    notch_keep = ((die[0] + die[2]) / 2 - margin, (die[1] + die[3]) / 2 - margin, core[2], core[3])
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - overlap(core, notch_keep)
    cell_area = 0.0
    macro_area = 0.0
    for entry in design.components.values():
        master = masters.get(entry["master"])
        if master is None or master.kind.startswith("CORE WELLTAP") or "SPACER" in master.kind:
            continue
        if master.kind.startswith("BLOCK"):
            macro_area += master.width * master.height
        else:
            cell_area += master.width * master.height
    utilization = (cell_area + macro_area) / l_area
    # The target holds for the placed design; clock tree and repairs add to it
    if routed:
        report.note("utilization %.1f%% of the L's %.0f um2 (cells %.0f, macros %.0f) after routing"
                    % (100 * utilization, l_area, cell_area, macro_area))
        return
    report.result("utilization", abs(utilization - target) <= tolerance,
                  "%.1f%% of the L's %.0f um2 (cells %.0f, macros %.0f); target %.0f%% +- %.0f points"
                  % (100 * utilization, l_area, cell_area, macro_area, 100 * target, 100 * tolerance))


def check_notch(design, masters, report, routed):
    die = design.die
    notch = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2, die[2], die[3])
    cells = [name for name, entry in design.components.items()
             if entry["x"] is not None and entry["master"] in masters
             and inside_notch(component_box(entry, masters[entry["master"]]), notch)]
    report.result("notch cells", not cells, "%d in the notch %s" % (len(cells), cells[:3]))
    height = row_height(design)
    rows = [row[0] for row in design.rows if inside_notch((row[1], row[2], row[3], row[2] + height), notch)]
    report.result("notch rows", not rows, "%d rows reach into the notch" % len(rows))
    pins = [name for name, pin in design.pins.items()
            if any(inside_notch(shape[1:], notch) for shape in pin["shapes"])]
    report.result("notch pins", not pins, "%d pin shapes in the notch %s" % (len(pins), pins[:3]))
    wires = [wire[0] for wire in design.wires if inside_notch(wire[2:], notch)]
    report.result("notch wires", not wires, "%d signal wire segments in the notch" % len(wires))
    grid = [wire[0] for wire in design.special_wires if inside_notch(wire[2:], notch)]
    report.result("notch grid", not grid, "%d supply wire segments in the notch" % len(grid))

    # Placement blockage and an obstruction on every metal, each covering
    # the notch to within 0.1 um of its inner edges
    slack = 0.1
    covered = {block[0] for block in design.blockages
               if block[1] <= notch[0] + slack and block[2] <= notch[1] + slack
               and block[3] >= notch[2] and block[4] >= notch[3]}
    # The final DEF is written without routing obstructions
    layers = ["PLACEMENT"] + ([] if routed else ["M%d" % number for number in range(1, 10)])
    missing = [layer for layer in layers if layer not in covered]
    report.result("notch blockages", not missing, "missing on %s" % missing if missing else
                  "placement" if routed else "placement and M1 to M9")


def check_pins(design, report):
    die = design.die
    half_x = (die[0] + die[2]) / 2
    half_y = (die[1] + die[3]) / 2
    tolerance = 0.01

    def side_of(shapes):
        x0 = min(shape[1] for shape in shapes)
        y0 = min(shape[2] for shape in shapes)
        x1 = max(shape[3] for shape in shapes)
        if abs(x0 - die[0]) < tolerance:
            return "left"
        if abs(y0 - die[1]) < tolerance:
            return "bottom"
        if abs(x1 - half_x) < tolerance and y0 >= half_y - tolerance:
            return "notch"
        return "other (%.2f, %.2f)" % (x0, y0)

    rules = [
        (r"^prof_", "notch"),
        (r"^rpt_", "bottom"),
        (r"^(h[a-z]+|fab_clk|fab_rst_n|test_mode|scan_en|scan_in|scan_out)(\[|$)", "left"),
        (r"^(core_clk|core_rst_n)$", "bottom"),
    ]
    wrong = []
    high = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            wrong.append("%s unplaced" % name)
            continue
        expected = next((side for pattern, side in rules if re.match(pattern, plain(name))), None)
        side = side_of(pin["shapes"])
        if expected is None or side != expected:
            wrong.append("%s on %s" % (name, side))
        if any((layer_number(shape[0]) or 99) > 7 for shape in pin["shapes"]):
            high.append(name)
        if plain(name) in ("core_clk", "core_rst_n"):
            x = min(shape[1] for shape in pin["shapes"])
            if abs(x - half_x) > 10:
                wrong.append("%s %.1f um from the inner corner" % (name, abs(x - half_x)))
    signal_pins = sum(1 for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    report.result("pin sides", not wrong, "%d of %d signal pins misplaced %s"
                  % (len(wrong), signal_pins, wrong[:4]))
    report.result("pin layers", not high, "%d signal pins above M7 %s" % (len(high), high[:4]))
    supply = [name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")
              and (not pin["shapes"] or any(shape[0] != "M9" for shape in pin["shapes"]))]
    report.result("supply pins", not supply and len(design.pins) > signal_pins,
                  "supply pins on M9 only" if not supply else "not on M9: %s" % supply)


def check_macros(design, masters, report, channel_range):
    macros = {name: entry for name, entry in design.components.items()
              if entry["master"] in masters and masters[entry["master"]].kind.startswith("BLOCK")}
    bad_orient = [name for name, entry in macros.items() if entry["orient"] not in ("N", "FN", "S", "FS")]
    report.result("macro orientation", macros and not bad_orient,
                  "%d macros, %d not in R0, MY, MX or R180 %s" % (len(macros), len(bad_orient), bad_orient[:3]))
    unfixed = [name for name, entry in macros.items() if entry["status"] != "FIXED"]
    report.result("macro status", not unfixed, "%d macros not fixed" % len(unfixed))

    # Pin edge of each macro, and the pin edge that faces it
    edges = {}
    for name, entry in macros.items():
        master = masters[entry["master"]]
        box = component_box(entry, master)
        flipped = entry["orient"] in ("FN", "S")
        on_left = master.signal_left != flipped
        edges[name] = (box[0] if on_left else box[2], on_left, box)
    lonely = []
    for name, (x, on_left, box) in edges.items():
        facing = False
        for other, (other_x, other_left, other_box) in edges.items():
            if other == name or other_left == on_left:
                continue
            distance = (x - other_x) if on_left else (other_x - x)
            vertical = min(box[3], other_box[3]) - max(box[1], other_box[1])
            if channel_range[0] <= distance <= channel_range[1] and vertical > 0:
                facing = True
        if not facing:
            lonely.append(plain(name))
    report.result("macro pairs", not lonely, "%d macros whose pin edge faces no partner across %.1f to "
                  "%.1f um %s" % (len(lonely), channel_range[0], channel_range[1], lonely[:2]))


def check_regions(design, masters, report, limit):
    blocked = [block[1:] for block in design.blockages if block[0] in ("PLACEMENT", "SOFT")]
    macros = []
    for entry in design.components.values():
        master = masters.get(entry["master"])
        if master is not None and master.kind.startswith("BLOCK") and entry["x"] is not None:
            macros.append(component_box(entry, master))
    if not design.groups:
        report.result("region density", False, "the design has no fences")
        return
    crowded = []
    report.note("  %-12s %8s %10s %10s %8s" % ("Region", "Cells", "Cell um2", "Free um2", "Density"))
    for group, (region, members) in sorted(design.groups.items()):
        boxes = design.regions.get(region, [])
        free = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        free -= sum(overlap(box, other) for box in boxes for other in macros + blocked)
        area = 0.0
        outside = 0
        for member in members:
            entry = design.components.get(member)
            master = masters.get(entry["master"]) if entry else None
            if master is None:
                continue
            area += master.width * master.height
            cell = component_box(entry, master)
            middle = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                outside += 1
        density = area / free if free > 0 else float("inf")
        report.note("  %-12s %8d %10.1f %10.1f %8.3f" % (group, len(members), area, free, density))
        if density > limit or outside:
            crowded.append("%s %.3f, %d outside" % (group, density, outside))
    report.result("region density", not crowded, "every fence at or below %.2f with its cells inside %s"
                  % (limit, crowded))


def check_layers(design, config, report):
    top = layer_number(config.get("MAX_ROUTING_LAYER", ""))
    bottom = layer_number(config.get("MIN_ROUTING_LAYER", ""))
    clock_bottom = layer_number(config.get("MIN_CLK_ROUTING_LAYER", ""))
    settings = top is not None and top <= 7 and bottom is not None and bottom >= 1 \
        and clock_bottom is not None and clock_bottom >= bottom
    report.result("routing settings", settings, "signals M%s to M%s, clocks from M%s"
                  % (bottom, top, clock_bottom))
    high = [wire[0] for wire in design.wires if (layer_number(wire[1]) or 99) > 7]
    report.result("signal layers", not high, "%d signal segments above M7, %d segments in all"
                  % (len(high), len(design.wires)))


# -------------------------------------------------------------------------
#  Scan chains
# -------------------------------------------------------------------------


def check_scan(design, masters, report, chains_path, chain_plan):
    cell_masters = {}
    for name, entry in design.components.items():
        master = masters.get(entry["master"])
        if master is not None:
            cell_masters[name] = master
    scan_flops = {name for name, master in cell_masters.items() if "SI" in master.directions}
    port_of_net = defaultdict(list)
    for pin_name, pin in design.pins.items():
        port_of_net[pin["net"]].append(pin_name)

    def is_repeater(master):
        inputs = [pin for pin, way in master.directions.items() if way == "INPUT"]
        outputs = [pin for pin, way in master.directions.items() if way == "OUTPUT"]
        return inputs == ["A"] and outputs == ["Y"] and re.match(r"^(BUF|INV|CKINV|HB)", master.name)

    def loads(net, inverted):
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin_name in port_of_net.get(current, []):
                if plain(pin_name).startswith("scan_out"):
                    found.append(("port", plain(pin_name), parity))
            for instance, pin in design.nets.get(current, []):
                master = cell_masters.get(instance)
                if instance == "PIN" or master is None:
                    continue
                if pin == "SI" and instance in scan_flops:
                    found.append(("flop", instance, parity))
                elif pin == "A" and is_repeater(master):
                    output = design.net_of[instance].get("Y")
                    if output:
                        stack.append((output, parity ^ ("INV" in master.name)))
        return found

    root_of = {}

    def clock_root(net, depth=0):
        if net is None:
            return None
        if net in root_of:
            return root_of[net]
        root = None
        ports = port_of_net.get(net, [])
        if ports:
            root = plain(ports[0])
        else:
            for instance, pin in design.nets.get(net, []):
                master = cell_masters.get(instance)
                if instance == "PIN" or master is None or master.directions.get(pin) != "OUTPUT":
                    continue
                source = "CLK" if master.name.startswith("ICG") else "A" if is_repeater(master) else None
                if source and depth < 64 and design.net_of[instance].get(source):
                    root = clock_root(design.net_of[instance][source], depth + 1)
        root_of[net] = root
        return root

    traced = []
    problems = []
    in_chain = set()
    scan_inputs = sorted((plain(name) for name in design.pins if plain(name).startswith("scan_in")),
                         key=lambda name: int(re.sub(r"\D", "", name)))
    for port in scan_inputs:
        index = int(re.sub(r"\D", "", port))
        net = next(pin["net"] for name, pin in design.pins.items() if plain(name) == port)
        members = []
        parity = 0
        while True:
            found = loads(net, parity)
            if len(found) != 1:
                problems.append("chain %d: %d scan loads after %s" % (index, len(found),
                                                                    plain(members[-1]) if members else port))
                break
            kind, name, parity = found[0]
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    problems.append("chain %d ends on %s" % (index, name))
                break
            if name in in_chain:
                problems.append("chain %d loops at %s" % (index, plain(name)))
                break
            members.append(name)
            in_chain.add(name)
            parity ^= 1
            net = design.net_of[name].get("QN")
            if net is None:
                problems.append("chain %d: %s drives nothing" % (index, plain(name)))
                break
        domains = {clock_root(design.net_of[member].get("CLK")) for member in members}
        traced.append((index, members, domains, parity))

    missing = scan_flops - in_chain
    report.result("scan chains", len(traced) == sum(chain_plan.values()) and not problems and not missing,
                  "%d chains traced from scan_in to scan_out, %d of %d scan flops in none %s"
                  % (len(traced), len(missing), len(scan_flops), problems[:3]))

    # Domains: one each, chain counts as planned, balanced within a domain
    mixed = [index for index, _, domains, _ in traced if len(domains) != 1 or None in domains]
    by_domain = defaultdict(list)
    for index, members, domains, _ in traced:
        if len(domains) == 1:
            by_domain[next(iter(domains))].append(len(members))
    counts = {domain: len(lengths) for domain, lengths in by_domain.items()}
    unbalanced = [domain for domain, lengths in by_domain.items() if max(lengths) - min(lengths) > 1]
    report.result("scan domains", not mixed and counts == chain_plan and not unbalanced,
                  "chains per domain %s, planned %s; mixed %s; unbalanced %s"
                  % (counts, chain_plan, mixed, unbalanced))
    for domain, lengths in sorted(by_domain.items()):
        report.note("  %-10s %2d chains of %d to %d flops" % (domain, len(lengths), min(lengths), max(lengths)))

    # A register gate takes scan_en as its test enable; a macro's own gate
    # drives that macro alone, through the tree's buffers, and keeps its
    # test enable tied low
    gates = [name for name, master in cell_masters.items() if master.name.startswith("ICG")]

    def loads_behind(net, depth=0):
        loads = []
        for instance, pin in design.nets.get(net, []):
            master = cell_masters.get(instance)
            if master is None or master.directions.get(pin) != "INPUT":
                continue
            if is_repeater(master) and depth < 16:
                loads += loads_behind(design.net_of[instance].get("Y"), depth + 1)
            else:
                loads.append(instance)
        return loads

    def drives_macro(gate):
        loads = loads_behind(design.net_of[gate].get("GCLK"))
        return bool(loads) and all(cell_masters[instance].kind.startswith("BLOCK") for instance in loads)

    def tied_low(net):
        return any(instance in cell_masters and cell_masters[instance].name.startswith("TIELO")
                   for instance, pin in design.nets.get(net, []))

    # The spare groups' gates open on scan_en or outside test mode, which
    # the spare check holds
    macro_gates = [name for name in gates if drives_macro(name)]
    register_gates = [name for name in gates if name not in macro_gates and not plain(name).startswith("spare_")]
    free_gates = [plain(name) for name in register_gates
                  if clock_root(design.net_of[name].get("SE")) != "scan_en"]
    report.result("clock gate test", not free_gates, "%d of %d register clock gates whose test enable is not "
                  "scan_en %s" % (len(free_gates), len(register_gates), free_gates[:2]))
    macro_count = sum(1 for master in cell_masters.values() if master.kind.startswith("BLOCK"))
    untied = [plain(name) for name in macro_gates if not tied_low(design.net_of[name].get("SE"))]
    report.result("macro clock gates", len(macro_gates) == macro_count and not untied,
                  "%d gates each driving only a macro, for %d macros; %d with a test enable not tied low %s"
                  % (len(macro_gates), macro_count, len(untied), untied[:2]))

    first_stage = re.compile(r"sync[./]stage\[0\]")
    ending = [index for index, members, _, _ in traced if members and first_stage.search(plain(members[-1]))]
    report.result("scan chain ends", not ending, "chains ending on a synchronizer's first stage: %s" % ending)

    # Record of the layout flow: order and inversion of every chain
    if chains_path is None:
        report.result("scan record", False, "no chain record given")
        return
    recorded = defaultdict(list)
    outputs = {}
    with open(chains_path) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# ") and len(fields) == 4 and fields[0][2:].isdigit():
                outputs[int(fields[0][2:])] = int(fields[3])
            elif fields[0].isdigit():
                recorded[int(fields[0])].append((fields[4], int(fields[3])))
    differ = []
    for index, members, _, parity in traced:
        order = [name for name, _ in recorded.get(index, [])]
        inversions = [flag for _, flag in recorded.get(index, [])]
        if [plain(name) for name in members] != [plain(name) for name in order] \
                or inversions != [position % 2 for position in range(len(order))] \
                or outputs.get(index) != parity:
            differ.append(index)
    report.result("scan record", not differ, "chains whose order or inversion differ from the record: %s"
                  % differ)


# -------------------------------------------------------------------------
#  Main
# -------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--report")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--tolerance", type=float, default=0.03)
    parser.add_argument("--routed", action="store_true",
                        help="final DEF: no utilization target, fences or routing obstructions")
    parser.add_argument("--pending",
                        help="open items, where a row floorplan_NAME lists a miss of check NAME")
    args = parser.parse_args()

    config = read_config(args.config)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()

    chain_plan = {}
    words = config.get("SCAN_CHAINS", "").split()
    for domain, count in zip(words[0::2], words[1::2]):
        chain_plan[domain] = int(count)
    halo = float(config.get("MACRO_HALO", "0"))
    channel = float(config.get("MACRO_CHANNEL", "0"))
    channel_range = (channel + 2 * halo - 0.2, channel + 2 * halo + 0.2)

    if design.die is None or not design.rows or not design.components:
        report.result("design read", False, "no die, rows or components in %s" % args.def_file)
    else:
        check_utilization(design, masters, report, args.utilization, args.tolerance, args.routed)
        check_notch(design, masters, report, args.routed)
        check_pins(design, report)
        check_macros(design, masters, report, channel_range)
        if args.routed:
            report.note("fences are taken off before the clock tree, so region density is not checked")
        else:
            check_regions(design, masters, report, float(config.get("PLACE_DENSITY", "0")))
        check_layers(design, config, report)
        check_scan(design, masters, report, args.chains, chain_plan)

    unknown = sorted({entry["master"] for entry in design.components.values() if entry["master"] not in masters})
    report.result("cell views", not unknown, "masters missing from the LEFs: %s" % unknown[:5])

    # A miss listed in the open items still fails and is printed, but
    # leaves the exit code alone; a listed check that passes is a fault
    listed = {}
    if args.pending:
        with open(args.pending) as rows:
            for row in rows:
                words = row.split(None, 1)
                if words and words[0].startswith("floorplan_") and ":" not in words[0]:
                    listed[words[0][len("floorplan_"):].replace("_", " ")] = words[1].strip() if len(words) > 1 else ""
    for name, reason in listed.items():
        if name in report.failed:
            report.failed.remove(name)
            report.note("%-22s %-4s listed in %s: %s" % (name, "OPEN", args.pending, reason))
        elif name in report.judged:
            report.result("open items", False, "%s passes but is listed in %s" % (name, args.pending))

    text = "\n".join(report.lines + ["", "%d checks failed: %s" % (len(report.failed), report.failed)
                                     if report.failed else "every check passed, or is listed as open"
                                     if listed and any(name in report.judged for name in listed)
                                     else "every check passed"])
    print(text)
    if args.report:
        with open(args.report, "w") as output:
            output.write(text + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
