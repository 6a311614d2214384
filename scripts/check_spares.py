#!/usr/bin/env python3
# =========================================================================
#  check_spares.py                    spare cells and revision ties of a DEF
# =========================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import Report, component_box, overlap, plain, read_def, read_lef  # noqa: E402

CORE_CLOCK   = "core_clk"
FABRIC_CLOCK = "fab_clk"
FABRIC_FENCE = "regs"
SCAN_ENABLE  = "scan_en"
TEST_MODE    = "test_mode"
NEIGHBOUR    = 2.0
SHARE        = (0.01, 0.02)

GROUP_CELL    = re.compile(r"^spare_([A-Za-z0-9]+)_(\d{2})_(.+)$")
NUMBERED      = re.compile(r"^(.+)_(\d+)$")
REVISION_TIE  = re.compile(r"^u_regs[./]g_revision\[(\d+)\][./]u_bit[./]g_(high|low)[./]u_revision_tie$")
REVISION_PAIR = re.compile(r"^spare_revision_(\d+)$")
REVISION_NET  = re.compile(r"^u_regs[./]g_revision\[(\d+)\][./]u_bit[./]value$")
FLOP          = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
REPEATER      = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")


class InputError(Exception):
    pass


# -------------------------------------------------------------------------
#  Settings
# -------------------------------------------------------------------------


def read_settings(path):
    values = {}
    pending = ""
    with open(path) as config:
        for line in config:
            line = pending + line.rstrip("\n")
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            pending = ""
            match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = " ".join(match.group(2).split())
    return values


class Plan:
    def __init__(self, values, masters):
        def setting(name):
            value = values.get(name, "")
            if not value:
                raise InputError("setting %s is missing from the configuration" % name)
            if "$" in value:
                raise InputError("setting %s is not a plain value: %s" % (name, value))
            return value

        def number(name, kind):
            try:
                return kind(setting(name))
            except ValueError:
                raise InputError("setting %s is not a number: %s" % (name, values[name]))

        words = setting("SPARE_GATES").split()
        if len(words) % 3 or not all(count.isdigit() for count in words[2::3]):
            raise InputError("SPARE_GATES is not a list of master, type and count: %s" % " ".join(words))
        self.gates = [(kind, master, int(count))
                      for master, kind, count in zip(words[0::3], words[1::3], words[2::3])]
        self.gate_master = {kind: master for kind, master, _ in self.gates}
        self.flop = setting("SPARE_FLOP")
        self.flops = number("SPARE_FLOPS", int)
        self.clock_gate = setting("SPARE_CLOCK_GATE")
        self.tie = setting("SPARE_TIE")
        self.groups = number("SPARE_GROUPS", int)
        self.reach = number("SPARE_REACH", float)
        self.distance = number("SPARE_DISTANCE", float)
        self.channel = number("SPARE_CHANNEL", float)
        self.halo = number("MACRO_HALO", float)
        self.types = [kind for kind, _, _ in self.gates] + ["flop"]

        missing = [name for name in list(self.gate_master.values()) + [self.flop, self.clock_gate, self.tie]
                   if name not in masters]
        if missing:
            raise InputError("spare masters missing from the LEFs: %s" % missing)
        self.tie_output = output_pin(masters[self.tie])


def output_pin(master):
    outputs = [pin for pin, way in master.directions.items() if way == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


# -------------------------------------------------------------------------
#  Cells and groups
# -------------------------------------------------------------------------


def kind_of(name, master):
    if master.kind.startswith("BLOCK"):
        return "macro"
    if "SPACER" in master.kind or re.match(r"^(FILLER|DECAP)", master.name):
        return "filler"
    if "WELLTAP" in master.kind or "ENDCAP" in master.kind or master.name.startswith("TAPCELL"):
        return "tap"
    if plain(name).startswith("spare_"):
        return "spare"
    if "TIEHIGH" in master.kind or "TIELOW" in master.kind or master.name.startswith("TIE"):
        return "tie"
    if re.match(r"^(BUF|HB|CKBUF)", master.name):
        return "buffer"
    return "logic"


class Group:
    def __init__(self, fence, index):
        self.fence = fence
        self.index = index
        self.name = "spare_%s_%s" % (fence, index)
        self.gates = defaultdict(dict)
        self.flops = {}
        self.clock_gates = []
        self.ties = []
        self.strays = []
        self.cells = []
        self.centre = None


class Layout:
    def __init__(self, design, masters, plan):
        self.design = design
        self.masters = masters
        self.plan = plan
        self.kind = {}
        self.box = {}
        self.centre = {}
        self.roots = {}
        self.driven = {}
        unknown = set()
        for name, entry in design.components.items():
            master = masters.get(entry["master"])
            if master is None:
                unknown.add(entry["master"])
                continue
            self.kind[name] = kind_of(name, master)
            if entry["x"] is not None:
                box = component_box(entry, master)
                self.box[name] = box
                self.centre[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if unknown:
            raise InputError("masters missing from the LEFs: %s" % sorted(unknown)[:5])

        # Groups, revision ties and their neighbours by name
        self.groups = {}
        self.strays = []
        self.revision = {}
        self.pairs = {}
        for name, kind in self.kind.items():
            text = plain(name)
            if kind == "spare":
                match = GROUP_CELL.match(text)
                pair = REVISION_PAIR.match(text)
                if pair:
                    self.pairs[int(pair.group(1))] = name
                elif match:
                    key = (match.group(1), match.group(2))
                    if key not in self.groups:
                        self.groups[key] = Group(*key)
                    self.add(self.groups[key], match.group(3), name)
                else:
                    self.strays.append(name)
            else:
                match = REVISION_TIE.match(text)
                if match:
                    self.revision.setdefault(int(match.group(1)), []).append((name, match.group(2)))
        for group in self.groups.values():
            placed = [self.centre[cell] for cell in group.cells if cell in self.centre]
            if placed:
                group.centre = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))

    def add(self, group, role, name):
        group.cells.append(name)
        numbered = NUMBERED.match(role)
        if role == "clock_gate":
            group.clock_gates.append(name)
        elif role == "tie":
            group.ties.append(name)
        elif numbered and numbered.group(1) == "flop":
            group.flops[int(numbered.group(2))] = name
        elif numbered and numbered.group(1) in self.plan.gate_master:
            group.gates[numbered.group(1)][int(numbered.group(2))] = name
        else:
            group.strays.append(name)

    # A spare gate is in use once a metal change has put any of its pins
    # on a net other than its group's input tie, or given its output a load
    def in_use(self, group, cell):
        tie_net = group.name + "_low"
        for pin, way in self.master(cell).directions.items():
            net = self.design.net_of[cell].get(pin)
            if net is None:
                continue
            if way == "INPUT" and net != tie_net:
                return True
            if way == "OUTPUT" and any(member != (cell, pin) for member in self.design.nets.get(net, [])):
                return True
        return False

    def used_gates(self):
        if not hasattr(self, "_used"):
            self._used = {cell for group in self.groups.values() for members in group.gates.values()
                          for cell in members.values() if self.in_use(group, cell)}
        return self._used

    def master(self, name):
        entry = self.design.components.get(name)
        return self.masters.get(entry["master"]) if entry else None

    def where(self, name):
        entry = self.design.components.get(name)
        if entry is None or entry["x"] is None:
            return "%s unplaced" % plain(name)
        return "%s (%.2f, %.2f)" % (plain(name), entry["x"], entry["y"])

    # Drivers of nets, kept since the clock nets before the tree is built
    # hold thousands of pins
    def drivers(self, net):
        if net not in self.driven:
            members = self.design.nets.get(net, [])
            found = [(instance, pin) for instance, pin in members if instance != "PIN"
                     and self.master(instance) is not None
                     and self.master(instance).directions.get(pin) == "OUTPUT"]
            self.driven[net] = found or [("PIN", pin) for instance, pin in members if instance == "PIN"]
        return self.driven[net]

    def source(self, net, step):
        return self.trace(net, step)[0]

    # Driver behind the cells that step passes, and the inverters passed
    def trace(self, net, step):
        inverted = 0
        for _ in range(64):
            found = self.drivers(net)
            if len(found) != 1:
                return None, inverted
            instance = found[0][0]
            if instance == "PIN":
                return found[0], inverted
            master = self.master(instance)
            onward = step(master)
            if onward is None:
                return found[0], inverted
            inverted += "INV" in master.name
            net = self.design.net_of[instance].get(onward)
            if net is None:
                return None, inverted
        return None, inverted

    def clock_root(self, net):
        if net not in self.roots:
            found = self.source(net, clock_step) if net else None
            self.roots[net] = plain(found[1]) if found and found[0] == "PIN" else None
        return self.roots[net]


def repeater(master):
    inputs = [pin for pin, way in master.directions.items() if way == "INPUT"]
    outputs = [pin for pin, way in master.directions.items() if way == "OUTPUT"]
    return inputs == ["A"] and outputs == ["Y"] and REPEATER.match(master.name) is not None


def repeater_step(master):
    return "A" if repeater(master) else None


def clock_step(master):
    return "CLK" if master.name.startswith("ICG") else repeater_step(master)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# -------------------------------------------------------------------------
#  Geometry
# -------------------------------------------------------------------------


def covered(box, boxes):
    pieces = [(max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3]))
              for other in boxes if overlap(box, other) > 0]
    xs = sorted({box[0], box[2]} | {piece[0] for piece in pieces} | {piece[2] for piece in pieces})
    ys = sorted({box[1], box[3]} | {piece[1] for piece in pieces} | {piece[3] for piece in pieces})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if any(p[0] <= middle[0] <= p[2] and p[1] <= middle[1] <= p[3] for p in pieces):
                area += (x1 - x0) * (y1 - y0)
    return area >= (box[2] - box[0]) * (box[3] - box[1]) - 1e-6


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def farthest(cells, targets, reach, limit):
    # Targets go in buckets of the reach and cells in buckets a quarter
    # that size. Each cell bucket keeps the targets that can be nearest to
    # any of its points and the distance that covers all of them, and only
    # the buckets whose distance could raise the worst or pass the limit
    # are compared cell by cell.
    if not targets:
        return ((math.inf, cells[0]) if cells else (-1.0, None)), [(math.inf, cell) for cell in cells]
    coarse = max(reach, 1.0)
    fine = coarse / 4
    grid = defaultdict(list)
    for x, y in targets:
        grid[(int(x // coarse), int(y // coarse))].append((x, y))
    span = (min(key[0] for key in grid), max(key[0] for key in grid),
            min(key[1] for key in grid), max(key[1] for key in grid))
    buckets = defaultdict(list)
    for cell in cells:
        buckets[(int(cell[0] // fine), int(cell[1] // fine))].append(cell)

    bounded = []
    for (i, j), members in buckets.items():
        x0, y0 = i * fine, j * fine
        x1, y1 = x0 + fine, y0 + fine
        home = (i // 4, j // 4)
        last = max(abs(home[0] - span[0]), abs(home[0] - span[1]), abs(home[1] - span[2]), abs(home[1] - span[3]))
        seen = []
        bound = math.inf
        ring = 0
        while True:
            keys = [(home[0] + di, home[1] + dj) for di in range(-ring, ring + 1) for dj in (-ring, ring)]
            keys += [(home[0] + di, home[1] + dj) for di in (-ring, ring) for dj in range(-ring + 1, ring)]
            for key in set(keys):
                for tx, ty in grid.get(key, []):
                    seen.append((tx, ty))
                    bound = min(bound, max(abs(tx - x0), abs(tx - x1)) + max(abs(ty - y0), abs(ty - y1)))
            if ring * coarse > bound or ring >= last:
                break
            ring += 1
        candidates = [(tx, ty) for tx, ty in seen
                      if max(0.0, x0 - tx, tx - x1) + max(0.0, y0 - ty, ty - y1) <= bound]
        bounded.append((bound, candidates, members))

    worst = (-1.0, None)
    beyond = []
    for bound, candidates, members in sorted(bounded, key=lambda item: -item[0]):
        if bound <= worst[0] and bound <= limit:
            break
        for cell in members:
            distance = min(abs(cell[0] - tx) + abs(cell[1] - ty) for tx, ty in candidates)
            if distance > worst[0]:
                worst = (distance, cell)
            if distance > limit:
                beyond.append((distance, cell))
    return worst, beyond


# -------------------------------------------------------------------------
#  Groups
# -------------------------------------------------------------------------


def check_groups(layout, report):
    plan = layout.plan
    incomplete = []
    for group in sorted(layout.groups.values(), key=lambda group: group.name):
        faults = []
        for kind, master, count in plan.gates:
            cells = group.gates.get(kind, {})
            if sorted(cells) != list(range(count)):
                faults.append("%s %d of %d" % (kind, len(cells), count))
            faults += ["%s is %s" % (plain(cell), layout.master(cell).name) for cell in cells.values()
                       if layout.master(cell).name != master]
        if sorted(group.flops) != list(range(plan.flops)):
            faults.append("flops %d of %d" % (len(group.flops), plan.flops))
        if len(group.clock_gates) != 1:
            faults.append("clock gates %d" % len(group.clock_gates))
        if len(group.ties) != 1:
            faults.append("input ties %d" % len(group.ties))
        wrong = [(cell, plan.flop) for cell in group.flops.values()] \
            + [(cell, plan.clock_gate) for cell in group.clock_gates] \
            + [(cell, plan.tie) for cell in group.ties]
        faults += ["%s is %s" % (plain(cell), layout.master(cell).name) for cell, master in wrong
                   if layout.master(cell).name != master]
        faults += ["%s unknown" % plain(cell) for cell in group.strays]
        if faults:
            where = "(%.1f, %.1f)" % group.centre if group.centre else "unplaced"
            incomplete.append("%s at %s: %s" % (group.name, where, ", ".join(faults[:3])))
    incomplete += ["%s is no group cell" % layout.where(name) for name in sorted(layout.strays)]

    cells = sum(len(group.cells) for group in layout.groups.values())
    logic = sum(1 for kind in layout.kind.values() if kind == "logic")
    share = cells / logic if logic else math.inf
    passed = len(layout.groups) >= plan.groups and not incomplete and SHARE[0] <= share <= SHARE[1]
    report.result("groups", passed, "%d groups, %d planned, %d incomplete; %d spare cells, %.2f%% of %d logic "
                  "cells (%g to %g%%) %s" % (len(layout.groups), plan.groups, len(incomplete), cells, 100 * share,
                                             logic, 100 * SHARE[0], 100 * SHARE[1], incomplete[:3]))
    rows = [(kind, master, count, sum(len(group.gates.get(kind, {})) for group in layout.groups.values()))
            for kind, master, count in plan.gates]
    rows.append(("flop", plan.flop, plan.flops, sum(len(group.flops) for group in layout.groups.values())))
    rows.append(("gate", plan.clock_gate, 1, sum(len(group.clock_gates) for group in layout.groups.values())))
    rows.append(("tie", plan.tie, 1, sum(len(group.ties) for group in layout.groups.values())))
    report.note("  %-8s %-22s %9s %6s" % ("Type", "Master", "Per group", "Cells"))
    for kind, master, count, found in rows:
        report.note("  %-8s %-22s %9d %6d" % (kind, master, count, found))


# -------------------------------------------------------------------------
#  Regions
# -------------------------------------------------------------------------


def read_fences(path):
    boxes = defaultdict(list)
    with open(path) as outline:
        for number, line in enumerate(outline, 1):
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "fence":
                continue
            try:
                boxes[fields[0]].append(tuple(float(value) for value in fields[1:5]))
            except ValueError:
                raise InputError("%s line %d not read: %s" % (path, number, line.strip()[:60]))
            if len(fields) != 5:
                raise InputError("%s line %d not read: %s" % (path, number, line.strip()[:60]))
    if not boxes:
        raise InputError("no fences in %s" % path)
    return boxes


def check_regions(layout, report, fence_boxes, member_of):
    plan = layout.plan

    # Logic by fence, from membership or, once the fences are gone, from
    # where the cells stand
    logic = defaultdict(int)
    for name, kind in layout.kind.items():
        if kind != "logic":
            continue
        if member_of is not None:
            fence = member_of.get(name)
        else:
            point = layout.centre.get(name)
            fence = next((fence for fence, boxes in fence_boxes.items() if point and inside(point, boxes)), None)
        if fence is not None:
            logic[fence] += 1
    fenced = sum(logic.values())

    by_fence = defaultdict(list)
    for group in layout.groups.values():
        by_fence[group.fence].append(group)
    short = []
    report.note("  %-12s %8s %7s %7s %7s" % ("Fence", "Logic", "Share", "Needed", "Groups"))
    for fence in sorted(fence_boxes):
        share = logic[fence] / fenced if fenced else 0.0
        needed = max(1, int(math.floor(plan.groups * share)))
        report.note("  %-12s %8d %6.1f%% %7d %7d" % (fence, logic[fence], 100 * share, needed, len(by_fence[fence])))
        if len(by_fence[fence]) < needed:
            short.append("%s %d of %d" % (fence, len(by_fence[fence]), needed))

    # Membership and outline of every group cell
    astray = ["%s: no fence %s" % (group.name, group.fence) for group in layout.groups.values()
              if group.fence not in fence_boxes]
    for group in sorted(layout.groups.values(), key=lambda group: group.name):
        boxes = fence_boxes.get(group.fence)
        if boxes is None:
            continue
        for cell in group.cells:
            box = layout.box.get(cell)
            if member_of is not None and member_of.get(cell) != group.fence:
                astray.append("%s in %s" % (layout.where(cell), member_of.get(cell) or "no fence"))
            elif box is None or not covered(box, boxes):
                astray.append("%s outside %s" % (layout.where(cell), group.fence))
    source = "fence members" if member_of is not None else "fence outlines (membership not in a routed DEF)"
    report.result("regions", not short and not astray and fenced > 0,
                  "groups by the %s of %d fenced logic cells; fences short %s; %d group cells outside their "
                  "fence %s" % (source, fenced, short, len(astray), astray[:3]))


# -------------------------------------------------------------------------
#  Anchors
# -------------------------------------------------------------------------


def check_anchors(layout, report):
    plan = layout.plan
    registers = defaultdict(list)
    lanes = set()
    for name, kind in layout.kind.items():
        master = layout.master(name)
        if kind != "logic" or not FLOP.match(master.name) or name not in layout.centre:
            continue
        text = plain(name)
        for unit, label in (("u_regs.", "regs"), ("u_distributor.", "distributor"), ("u_report.", "report")):
            if text.startswith(unit):
                registers[label].append(layout.centre[name])
        lane = re.match(r"^g_lane\[(\d+)\]\.u_lane\.(.*)$", text)
        if lane:
            lanes.add(int(lane.group(1)))
            rest = lane.group(2)
            if rest.startswith("u_filter."):
                registers["lane%s filter" % lane.group(1)].append(layout.centre[name])
            elif not re.match(r"^(u_filter|u_peak|u_assoc|g_shallow|g_buffer)[.\[]", rest):
                registers["lane%s control" % lane.group(1)].append(layout.centre[name])

    labels = ["regs", "distributor", "report"]
    labels += ["lane%d %s" % (lane, part) for lane in sorted(lanes) for part in ("control", "filter")]
    centres = [(group.centre, group.name) for group in layout.groups.values() if group.centre]
    far = [] if lanes else ["no lane registers"]
    report.note("  %-16s %9s %18s  %-20s %8s" % ("Anchor", "Registers", "Centroid", "Nearest group", "um"))
    for label in labels:
        points = registers[label]
        if not points:
            far.append("%s: no registers" % label)
            continue
        centroid = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        distance, group = min(((manhattan(centroid, centre), name) for centre, name in centres),
                              default=(math.inf, "none"))
        report.note("  %-16s %9d %18s  %-20s %8.1f" % (label, len(points), "(%.1f, %.1f)" % centroid, group,
                                                        distance))
        if distance > plan.distance:
            far.append("%s (%.1f, %.1f) %.1f um from %s" % (label, centroid[0], centroid[1], distance, group))
    report.result("anchors", not far, "%d register centroids with a group within %.1f um, Manhattan to the "
                  "group centre %s" % (len(labels) - len(far), plan.distance, far[:3]))


# -------------------------------------------------------------------------
#  Distance
# -------------------------------------------------------------------------


def check_distance(layout, report):
    plan = layout.plan
    cells = []
    unplaced = []
    for name, kind in layout.kind.items():
        if kind in ("logic", "tie", "buffer"):
            if name in layout.centre:
                cells.append(layout.centre[name] + (name,))
            else:
                unplaced.append(plain(name))
    targets = defaultdict(list)
    for group in layout.groups.values():
        for kind, members in group.gates.items():
            targets[kind] += [layout.centre[cell] for cell in members.values() if cell in layout.centre]
        targets["flop"] += [layout.centre[cell] for cell in group.flops.values() if cell in layout.centre]

    beyond = {}
    report.note("  %-14s %7s %8s  %s" % ("Type", "Spares", "Worst um", "Cell"))
    for kind in plan.types:
        worst, found = farthest(cells, targets[kind], plan.distance, plan.distance)
        if found:
            beyond[kind] = found
        report.note("  %-14s %7d %8.1f  %s" % (kind, len(targets[kind]), worst[0],
                                               layout.where(worst[1][2]) if worst[1] else "no cells"))

    # Registers against the spare flops of their own clock
    registers = defaultdict(list)
    flops = defaultdict(list)
    unclocked = []
    for name, kind in layout.kind.items():
        if kind == "logic" and FLOP.match(layout.master(name).name) and name in layout.centre:
            clock = layout.clock_root(layout.design.net_of[name].get("CLK"))
            if clock is None:
                unclocked.append(plain(name))
            else:
                registers[clock].append(layout.centre[name] + (name,))
    for group in layout.groups.values():
        for flop in group.flops.values():
            if flop in layout.centre:
                flops[layout.clock_root(layout.design.net_of[flop].get("CLK"))].append(layout.centre[flop])
    for clock in sorted(registers):
        kind = "flop %s" % clock
        worst, found = farthest(registers[clock], flops[clock], plan.distance, plan.distance)
        if found:
            beyond[kind] = found
        report.note("  %-14s %7d %8.1f  %s" % (kind, len(flops[clock]), worst[0],
                                               layout.where(worst[1][2]) if worst[1] else "no registers"))

    # Group centres against the reach, for the record only
    centres = [group.centre for group in layout.groups.values() if group.centre]
    worst, _ = farthest(cells, centres, plan.distance, math.inf)
    report.note("  worst distance from a cell to a group centre %.1f um (reach %.1f um)" % (worst[0], plan.reach))

    # Cover left by the free spares once a metal change has used some:
    # counted and listed as a limit, with the same distance
    used = layout.used_gates()
    if used:
        report.note("  %d spare gates in use: %s" % (len(used), ", ".join(sorted(plain(cell) for cell in used))))
        report.note("  %-14s %7s %8s %7s  %s" % ("Free type", "Spares", "Worst um", "Beyond", "Cell"))
        for kind in plan.types:
            members = [cell for group in layout.groups.values()
                       for cell in (group.flops if kind == "flop" else group.gates.get(kind, {})).values()]
            free = [layout.centre[cell] for cell in members if cell in layout.centre and cell not in used]
            if len(free) == len(targets[kind]):
                continue
            worst, found = farthest(cells, free, plan.distance, plan.distance)
            report.note("  %-14s %7d %8.1f %7d  %s" % (kind, len(free), worst[0], len(found),
                                                       layout.where(worst[1][2]) if worst[1] else "no cells"))
            report.note("  limit: %d cells beyond %.1f um of a free %s" % (len(found), plan.distance, kind))

    first = []
    for kind, found in beyond.items():
        for distance, cell in sorted(found, key=lambda item: -item[0])[:2]:
            first.append("%s %.1f um from %s" % (layout.where(cell[2]), distance, kind))
    counts = {kind: len(found) for kind, found in beyond.items()}
    report.result("distance", not counts and not unplaced and not unclocked and cells != [],
                  "%d cells to the nearest spare of %d types and %d registers to a spare flop of their clock, "
                  "Manhattan centre to centre, at most %.1f um; beyond %s; unplaced %d; unclocked %d %s"
                  % (len(cells), len(plan.types), sum(len(found) for found in registers.values()), plan.distance,
                     counts, len(unplaced), len(unclocked), first[:4] + unplaced[:2] + unclocked[:2]))


# -------------------------------------------------------------------------
#  Keep-outs
# -------------------------------------------------------------------------


def check_keepouts(layout, report):
    plan = layout.plan
    design = layout.design
    macros = []
    for name, kind in layout.kind.items():
        if kind == "macro" and name in layout.box:
            box = layout.box[name]
            macros.append((plain(name), (box[0] - plan.halo, box[1] - plan.halo, box[2] + plan.halo,
                                         box[3] + plan.halo)))
    zones = [("macro " + name, box) for name, box in macros]
    blockages = [block[1:] for block in design.blockages if block[0] == "PLACEMENT"]
    zones += [("blockage (%.1f, %.1f)" % box[:2], box) for box in blockages]
    die = design.die
    zones.append(("notch", ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2, die[2], die[3])))

    # Channels between macros, halos included, whose facing edges are
    # closer than the channel width and overlap along the other axis
    channels = 0
    for first_name, first in macros:
        for second_name, second in macros:
            label = "channel %s | %s" % (first_name, second_name)
            shared = min(first[3], second[3]) - max(first[1], second[1])
            if 1e-6 < second[0] - first[2] < plan.channel and shared > 1e-6:
                zones.append((label, (first[2], max(first[1], second[1]), second[0], min(first[3], second[3]))))
                channels += 1
            shared = min(first[2], second[2]) - max(first[0], second[0])
            if 1e-6 < second[1] - first[3] < plan.channel and shared > 1e-6:
                zones.append((label, (max(first[0], second[0]), first[3], min(first[2], second[2]), second[1])))
                channels += 1

    spares = [name for name, kind in layout.kind.items() if kind == "spare"]
    hits = []
    for name in sorted(spares):
        box = layout.box.get(name)
        if box is None:
            hits.append(layout.where(name))
            continue
        zone = next((label for label, other in zones if overlap(box, other) > 1e-6), None)
        if zone:
            hits.append("%s in %s" % (layout.where(name), zone))
    report.result("keep-outs", not hits, "%d of %d spare cells in %d macros with a %.2f um halo, %d placement "
                  "hard placement blockages, the notch or %d channels under %.1f um %s"
                  % (len(hits), len(spares), len(macros), plan.halo, len(blockages), channels, plan.channel,
                     hits[:3]))


# -------------------------------------------------------------------------
#  Status and ties
# -------------------------------------------------------------------------


def check_fixed(layout, report):
    cells = [name for name, kind in layout.kind.items() if kind == "spare"]
    cells += [name for ties in layout.revision.values() for name, _ in ties]
    loose = ["%s %s" % (layout.where(name), layout.design.components[name]["status"]) for name in sorted(cells)
             if layout.design.components[name]["status"] != "FIXED"]
    report.result("fixed", not loose and cells != [], "%d of %d spare, clock gate, input tie and revision cells "
                  "not FIXED %s" % (len(loose), len(cells), loose[:3]))


def check_ties(layout, report):
    design = layout.design
    plan = layout.plan
    faults = []
    floating = 0
    used = layout.used_gates()
    for group in sorted(layout.groups.values(), key=lambda group: group.name):
        gates = [cell for members in group.gates.values() for cell in members.values() if cell not in used]
        expected = [(cell, pin) for cell in gates for pin, way in sorted(layout.master(cell).directions.items())
                    if way == "INPUT"]
        expected += [(cell, "D") for cell in group.flops.values()]
        net = group.name + "_low"
        members = design.nets.get(net)
        driver = [(tie, plan.tie_output) for tie in group.ties[:1]]
        if members is None:
            faults.append("%s: no net %s" % (group.name, net))
        else:
            if layout.drivers(net) != driver:
                faults.append("%s driven by %s" % (net, [plain(d[0]) + " " + d[1] for d in layout.drivers(net)][:2]))
            wrong = [(cell, pin) for cell, pin in expected if design.net_of[cell].get(pin) != net]
            faults += ["%s %s on %s" % (layout.where(cell), pin, design.net_of[cell].get(pin)) for cell, pin in wrong]
            extra = [member for member in members if member not in expected and member not in driver
                     and member[0] not in used]
            faults += ["%s has %s %s" % (net, plain(cell), pin) for cell, pin in extra]

        # Outputs open, with no net or a net of their own
        for cell in gates:
            for pin, way in layout.master(cell).directions.items():
                net = design.net_of[cell].get(pin)
                if way == "OUTPUT" and net is not None:
                    floating += 1
                    if any(member != (cell, pin) for member in design.nets.get(net, [])):
                        faults.append("%s %s drives %s" % (layout.where(cell), pin, net))
    report.result("ties", not faults and layout.groups != {},
                  "every input and flop data of a free spare on its group's input tie and every free spare "
                  "output open (%d open outputs on a net of their own), %d spare gates in use; %d faults %s"
                  % (floating, len(used), len(faults), faults[:3]))


# -------------------------------------------------------------------------
#  Flops and chains
# -------------------------------------------------------------------------


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as record:
        for number, line in enumerate(record, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#") or fields[0] == "chain":
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise InputError("%s line %d not read: %s" % (path, number, line.strip()[:60]))
            chains[int(fields[0])].append((int(fields[1]), fields[2], plain(fields[4])))
    if not chains:
        raise InputError("no chains in %s" % path)
    for members in chains.values():
        members.sort()
    return chains


def check_flops(layout, report, chains):
    design = layout.design
    faults = []

    def port_of(net, step):
        found = layout.source(net, step) if net else None
        return plain(found[1]) if found and found[0] == "PIN" else None

    position = {}
    for chain, members in chains.items():
        for index, (_, domain, name) in enumerate(members):
            previous = members[index - 1][2] if index else None
            position[name] = (chain, domain, previous)

    flops = 0
    for group in sorted(layout.groups.values(), key=lambda group: group.name):
        # A group takes the clock of the registers that it serves, fab_clk
        # in the register slave's fence and core_clk elsewhere, and core_clk
        # where the slave's core side needs one
        for gate in group.clock_gates:
            pins = design.net_of[gate]
            root = layout.clock_root(pins.get("CLK"))
            allowed = (CORE_CLOCK, FABRIC_CLOCK) if group.fence == FABRIC_FENCE else (CORE_CLOCK,)
            if root not in allowed:
                faults.append("%s CLK from %s, not %s" % (layout.where(gate), root, " or ".join(allowed)))
            # The gate opens on scan_en or outside test mode, so that the
            # flop loads its tied 0 in functional mode and holds in capture
            if port_of(pins.get("ENA"), repeater_step) != SCAN_ENABLE:
                faults.append("%s ENA on %s, not scan_en" % (layout.where(gate), pins.get("ENA")))
            found, inverted = layout.trace(pins.get("SE"), repeater_step) if pins.get("SE") else (None, 0)
            if not found or found[0] != "PIN" or plain(found[1]) != TEST_MODE or inverted % 2 != 1:
                faults.append("%s SE on %s, not test_mode inverted" % (layout.where(gate), pins.get("SE")))
        for _, flop in sorted(group.flops.items()):
            flops += 1
            pins = design.net_of[flop]
            found = layout.source(pins.get("CLK"), repeater_step) if pins.get("CLK") else None
            if not group.clock_gates or found != (group.clock_gates[0], "GCLK"):
                faults.append("%s CLK from %s" % (layout.where(flop), "%s %s" % found if found else "nothing"))
            if port_of(pins.get("SE"), repeater_step) != SCAN_ENABLE:
                faults.append("%s SE on %s" % (layout.where(flop), pins.get("SE")))

            # Chain record and the scan input before it
            record = position.get(plain(flop))
            clock = layout.clock_root(pins.get("CLK"))
            if record is None:
                faults.append("%s in no chain" % layout.where(flop))
                continue
            chain, recorded, previous = record
            if recorded != clock:
                faults.append("%s in a %s chain, clocked by %s" % (layout.where(flop), recorded, clock))

            # Repairs may drive the scan input through a pair of inverters
            found, inverted = layout.trace(pins.get("SI"), repeater_step) if pins.get("SI") else (None, 0)
            expected = ("PIN", "scan_in[%d]" % chain) if previous is None else (previous, "QN")
            if found is None or (plain(found[0]), plain(found[1])) != expected or inverted % 2:
                faults.append("%s SI from %s through %d inverters, not %s"
                              % (layout.where(flop), " ".join(map(plain, found)) if found else "nothing", inverted,
                                 " ".join(expected)))

    lengths = defaultdict(list)
    for chain, members in sorted(chains.items()):
        domains = {domain for _, domain, _ in members}
        if len(domains) != 1:
            faults.append("chain %d mixes %s" % (chain, sorted(domains)))
        lengths[members[0][1]].append(len(members))
    faults += ["chain %d ends on %s" % (chain, members[-1][2]) for chain, members in sorted(chains.items())
               if members[-1][2].startswith("spare_")]
    uneven = {domain: (min(found), max(found)) for domain, found in lengths.items() if max(found) - min(found) > 1}
    summary = ", ".join("%s %d chains of %d to %d" % (domain, len(found), min(found), max(found))
                        for domain, found in sorted(lengths.items()))
    report.result("flops", not faults and not uneven and flops > 0,
                  "%d spare flops clocked by their group's gate, on scan_en and in the chains of their clock "
                  "(%s); uneven %s; %d faults %s" % (flops, summary, uneven, len(faults), faults[:3]))


# -------------------------------------------------------------------------
#  Revision
# -------------------------------------------------------------------------


def bit_net(net):
    match = REVISION_NET.match(plain(net)) if net else None
    return int(match.group(1)) if match else None


def is_revision_cell(name):
    return REVISION_TIE.match(plain(name)) is not None or REVISION_PAIR.match(plain(name)) is not None


def check_revision(layout, report, revision):
    design = layout.design
    faults = []
    value = 0
    moved = []
    bit_nets = {bit_net(net): net for net in design.nets if bit_net(net) is not None}
    bits = sorted(layout.revision)
    if bits != list(range(8)):
        faults.append("bits found %s" % bits)
    for bit in bits:
        ties = layout.revision[bit]
        if len(ties) != 1:
            faults.append("bit %d has %d ties" % (bit, len(ties)))
            continue
        name, level = ties[0]
        master = layout.master(name)
        high = master.name.startswith("TIEHI")
        if high != (level == "high") or not re.match(r"^TIE(HI|LO)x1_ASAP7_75t_R$", master.name):
            faults.append("%s is %s" % (layout.where(name), master.name))

        # Neighbour of the other value, close by
        pair = layout.pairs.get(bit)
        other = master.name.replace("TIEHI", "TIELO") if high else master.name.replace("TIELO", "TIEHI")
        if pair is None:
            faults.append("bit %d has no spare_revision_%d" % (bit, bit))
            continue
        if layout.master(pair).name != other:
            faults.append("%s is %s, not %s" % (layout.where(pair), layout.master(pair).name, other))
        if name in layout.centre and pair in layout.centre:
            distance = manhattan(layout.centre[name], layout.centre[pair])
            if distance > NEIGHBOUR:
                faults.append("%s %.2f um from bit %d" % (layout.where(pair), distance, bit))
        else:
            faults.append("bit %d or its neighbour unplaced" % bit)

        # The bit's net, named after the bit, is driven by one revision tie
        # that stands beside the bit's own: its own, its neighbour of the
        # other value, or another bit's tie, which a metal change may take
        net = bit_nets.get(bit)
        drivers = layout.drivers(net) if net else []
        if len(drivers) != 1 or not is_revision_cell(drivers[0][0]):
            faults.append("bit %d net %s driven by %s" % (bit, net, [plain(d[0]) for d in drivers][:2]))
            continue
        driver = drivers[0][0]
        if driver in layout.centre and name in layout.centre \
                and manhattan(layout.centre[driver], layout.centre[name]) > NEIGHBOUR:
            faults.append("bit %d driven by %s, %.2f um from its tie" % (
                bit, layout.where(driver), manhattan(layout.centre[driver], layout.centre[name])))
        if not any(member != drivers[0] for member in design.nets.get(net, [])):
            faults.append("bit %d net %s has no load" % (bit, net))
        value |= int(layout.master(driver).name.startswith("TIEHI")) << bit
        if driver != name:
            moved.append(bit)

    # Revision cells that drive no bit are open
    driving = {layout.drivers(net)[0][0] for net in bit_nets.values() if layout.drivers(net)}
    for cell in [tie for ties in layout.revision.values() for tie, _ in ties] + list(layout.pairs.values()):
        pin = output_pin(layout.master(cell))
        net = design.net_of[cell].get(pin)
        if cell not in driving and net is not None and any(member != (cell, pin) for member in design.nets.get(net, [])):
            faults.append("%s %s drives %s" % (layout.where(cell), pin, net))
    report.result("revision", not faults and value == revision,
                  "%d revision bits read 0x%02X, expected 0x%02X, bits %s on another tie; each bit's tie with a "
                  "neighbour of the other value, each bit's net driven by one revision tie, all within %.1f um "
                  "(Manhattan) of the bit's own, the other ties open %s"
                  % (len(bits), value, revision, moved, NEIGHBOUR, faults[:3]))


# -------------------------------------------------------------------------
#  Main
# -------------------------------------------------------------------------


def run(args, report):
    values = read_settings(args.config)
    masters = read_lef(args.lef)
    plan = Plan(values, masters)
    chains = read_chains(args.chains)
    try:
        design = read_def(args.def_file)
    except (IndexError, ValueError, KeyError) as error:
        raise InputError("%s not read: %s %s" % (args.def_file, type(error).__name__, error))
    if design.die is None or not design.rows or not design.components or not design.nets:
        raise InputError("no die, rows, components or nets in %s" % args.def_file)

    # Fences from the DEF, or from the layout's outline record once the
    # clock tree has taken them off
    member_of = None
    if design.regions and design.groups:
        fence_boxes = dict(design.regions)
        member_of = {}
        for group, (region, members) in design.groups.items():
            for member in members:
                member_of[member] = region or group
    elif not args.routed:
        raise InputError("%s has no REGIONS or GROUPS section" % args.def_file)
    elif not args.fences:
        raise InputError("%s has no fences; give the fence outlines with --fences" % args.def_file)
    else:
        fence_boxes = read_fences(args.fences)

    layout = Layout(design, masters, plan)
    logic = sum(1 for kind in layout.kind.values() if kind == "logic")
    report.note("%s: %d components, %d logic cells, %d fences, %d spare groups"
                % (args.def_file, len(design.components), logic, len(fence_boxes), len(layout.groups)))
    if not layout.groups and not layout.pairs and not layout.strays:
        raise InputError("no spare cells in %s" % args.def_file)

    check_groups(layout, report)
    check_regions(layout, report, fence_boxes, member_of)
    check_anchors(layout, report)
    check_distance(layout, report)
    check_keepouts(layout, report)
    check_fixed(layout, report)
    check_ties(layout, report)
    check_flops(layout, report, chains)
    check_revision(layout, report, args.revision)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells and revision ties of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--report")
    parser.add_argument("--fences", help="fence outlines (fence x0 y0 x1 y1) for a DEF without fences")
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x01)
    parser.add_argument("--routed", action="store_true", help="routed DEF, whose fences come from --fences")
    args = parser.parse_args()

    report = Report()
    status = 0
    try:
        run(args, report)
    except (InputError, OSError) as error:
        report.note("input error: %s" % error)
        status = 2
    if status == 0:
        status = 1 if report.failed else 0
        summary = "%d checks failed: %s" % (len(report.failed), report.failed) if report.failed \
            else "every check passed"
    else:
        summary = "not checked"

    text = "\n".join(report.lines + ["", summary])
    print(text)
    if args.report:
        with open(args.report, "w") as output:
            output.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
