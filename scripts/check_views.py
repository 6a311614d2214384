#!/usr/bin/env python3
# =========================================================================
#  check_views.py                     hand-off views against the database
# =========================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

# Tables are read up to this transition. The budgets' BUFx2 driver gives
# 40 to 80 ps at the clock and data ports at SS.
TRANSITION_LIMIT_PS = 80.0

# Mode whose budgets the models are held to
MODE = "func"

# Clock-to-output against the sign-off arrival
ARRIVAL_TOLERANCE_PS = 2.0
ARRIVAL_TOLERANCE_SHARE = 0.01
ARRIVAL_COLUMNS = ["port", "clock", "clock_late", "clock_early", "clock_slew_late", "clock_slew_early",
                   "late_rise", "late_fall", "early_rise", "early_fall"]


class Report:
    def __init__(self):
        self.misses = 0
        self.passes = 0

    def check(self, ok, item, detail=""):
        if ok:
            self.passes += 1
        else:
            self.misses += 1
        print(f"{'PASS' if ok else 'FAIL'}  {item}{'  ' + detail if detail else ''}")

    def note(self, text):
        print(f"      {text}")


# -------------------------------------------------------------------------
#  DEF
# -------------------------------------------------------------------------


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def section_statements(lines):
    for statement in " ".join(lines).split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    design = {"name": None, "units": None, "die": None, "pins": {}, "blockages": [], "masters": {}}
    section = None
    lines = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        raise ValueError(f"{path}: DIEAREA is not a rectangle")
                    design["die"] = tuple(values)
                elif words[0] in ("PINS", "BLOCKAGES", "COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    lines = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    read_pins(lines, design)
                elif section == "BLOCKAGES":
                    read_blockages(lines, design)
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    design["masters"][words[2]] = design["masters"].get(words[2], 0) + 1
            elif section in ("PINS", "BLOCKAGES"):
                lines.append(line)
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise ValueError(f"{path}: no {key} found")
    if not design["pins"]:
        raise ValueError(f"{path}: no PINS section")
    return design


def read_pins(lines, design):
    for words in section_statements(lines):
        if words[0] != "-":
            continue
        pin = {"net": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
        ports = [[]]
        placements = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                if ports[-1] or placements:
                    ports.append([])
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 12]
                           if re.fullmatch(r"-?\d+", value)][:4]
                ports[-1].append((words[index + 1], tuple(numbers)))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                placements.append((len(ports) - 1, x, y, words[index + 5]))
            index += 1
        for port_index, x, y, orient in placements:
            for layer, box in ports[port_index]:
                x0, y0, x1, y1 = orient_box(box, orient)
                pin["shapes"].append((layer, (x0 + x, y0 + y, x1 + x, y1 + y)))
        if not placements:
            raise ValueError(f"DEF pin {words[1]} is not placed")
        name = words[1].replace("\\", "")
        if name in design["pins"]:
            design["pins"][name]["shapes"] += pin["shapes"]
        else:
            design["pins"][name] = pin


def read_blockages(lines, design):
    for words in section_statements(lines):
        if words[0] != "-" or "RECT" not in words:
            continue
        numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
        if words[1] == "LAYER":
            design["blockages"].append((words[2], tuple(numbers[-4:])))
        elif words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            design["blockages"].append(("PLACEMENT", tuple(numbers[-4:])))


# The notch is the die's upper right quarter, as the floorplan has it. The
# final DEF carries no routing obstructions, so only its placement
# blockage can confirm it.
def notch_of(design):
    die = design["die"]
    return ((die[0] + die[2]) // 2, (die[1] + die[3]) // 2, die[2], die[3])


# -------------------------------------------------------------------------
#  LEF
# -------------------------------------------------------------------------


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}, "polygons": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                in_obs = True
                pin = None
            elif keyword == "END" and len(words) == 1:
                in_obs = False
            elif keyword == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                try:
                    rect = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise ValueError(f"{path}:{number}: unreadable RECT") from None
                if pin is not None:
                    pin["shapes"].append((layer, rect))
                elif in_obs:
                    macro["obs"].setdefault(layer, []).append(rect)
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword == "POLYGON" and in_obs:
                values = [float(word) for word in words[1:]]
                macro["polygons"].setdefault(layer, []).append(list(zip(values[0::2], values[1::2])))
    if macro["name"] is None or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro


# A rectangle lies in the L when the L's two rectangles cover its area
def inside_outline(rect, outline_rects):
    return abs(overlap_area(rect, outline_rects) - area(rect)) < 1e-6


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def overlap_area(rect, others):
    return sum(area(overlap(rect, other)) for other in others)


# -------------------------------------------------------------------------
#  Liberty
# -------------------------------------------------------------------------


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    tokens = list(liberty_tokens(text))
    position = 0

    def value(token):
        return token[1:-1].replace("\\\n", "") if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            words = []
            while position < len(tokens) and tokens[position] not in (";", "}"):
                words.append(value(tokens[position]))
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attrs[name] = " ".join(words)
            return
        if tokens[position] != "(":
            raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(value(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(args)

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise ValueError(f"{path}: ends inside a group") from None
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    header = [match.group(0) for match in re.finditer(r"/\*.*?\*/", text[:2000], re.S)]
    return libraries[0], header


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


def table_values(library, table):
    rows = [[float(value) for value in row.split(",")] for row in table.complex["values"][0]]
    template = library.find("lu_table_template", table.args[0]) if table.args else []
    indices = []
    for key in ("index_1", "index_2"):
        if key in table.complex:
            indices.append([float(value) for value in table.complex[key][0][0].split(",")])
        elif template and key in template[0].complex:
            indices.append([float(value) for value in template[0].complex[key][0][0].split(",")])
    variables = [template[0].attrs.get(key, "") for key in ("variable_1", "variable_2")] \
        if template else []
    return rows, indices, variables


def worst_constraint(library, timing, side=max):
    # Worst entry with every transition index within the limit
    found = []
    for kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
        for table in timing.find(kind):
            rows, indices, _ = table_values(library, table)
            if not indices:
                found.extend(value for row in rows for value in row)
                continue
            if len(indices) == 1:
                found.extend(value for value, index in zip(rows[0], indices[0])
                             if index <= TRANSITION_LIMIT_PS)
                continue
            for i, row in enumerate(rows):
                if indices[0][i] > TRANSITION_LIMIT_PS:
                    continue
                for j, value in enumerate(row):
                    if len(indices) > 1 and indices[1][j] > TRANSITION_LIMIT_PS:
                        continue
                    found.append(value)
    return side(found) if found else None


def interpolate(points, at):
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= at <= x1:
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = (points[0], points[1]) if at < points[0][0] else (points[-2], points[-1])
    return y0 + (y1 - y0) * (at - x0) / (x1 - x0)


# The model's load index is the whole net, its own pin included: a timer
# adds the pin capacitance to the load, and the first index is that figure.
def pin_load(pin, kind, load):
    edge = kind.split("_")[1]
    return float(pin.attrs.get(f"{edge}_capacitance", pin.attrs.get("capacitance", "0"))) + load


def delay_table(library, table):
    rows, indices, variables = table_values(library, table)
    if variables != ["input_net_transition", "total_output_net_capacitance"] or len(indices) != 2 \
            or len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
        raise ValueError(f"delay table {table.args} is not transition by load")
    return rows, indices


def worst_delay(library, pin, timing, load):
    # Latest clock-to-output at the given load, over clock transitions within the limit
    found = []
    for kind in ("cell_rise", "cell_fall"):
        for table in timing.find(kind):
            rows, indices = delay_table(library, table)
            for i, row in enumerate(rows):
                if indices[0][i] <= TRANSITION_LIMIT_PS:
                    found.append(interpolate(list(zip(indices[1], row)), pin_load(pin, kind, load)))
    return max(found) if found else None


def bracket(axis, at):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= at) - 1))
    return low, low + 1, (at - axis[low]) / (axis[low + 1] - axis[low])


def table_at(rows, indices, transition, load):
    # Bilinear, and linear beyond the last index, as a timer reads it
    i0, i1, across = bracket(indices[0], transition)
    j0, j1, along = bracket(indices[1], load)
    first = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * along
    second = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * along
    return first + (second - first) * across


# -------------------------------------------------------------------------
#  Netlist and SDC
# -------------------------------------------------------------------------


def read_netlist_ports(path, top):
    ports = {}
    inside = False
    # Declarations end at the first instance or assignment
    lines = []
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            if re.match(r"\s*(endmodule|assign)\b", line) or \
                    re.match(r"\s*(?!input\b|output\b|inout\b|wire\b)[A-Za-z_][\w$]*\s+\\?\S+\s*\(", line):
                break
            lines.append(line)
    text = "".join(lines)
    if not inside:
        raise ValueError(f"{path}: no module {top}")
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} has no ports")
    return ports


SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_gating_check",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_input_transition",
    "set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_disable_timing", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "group_path", "set_ideal_network", "set_sense",
}


def read_sdc(path):
    commands = []
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            commands.append((number, text))
    return commands


def port_delays(commands, kind, ports):
    # {port: -max figure} of set_input_delay or set_output_delay
    delays = {}
    for _, text in commands:
        if not text.startswith(kind + " ") or " -max " not in text:
            continue
        figure = float(re.search(r" -max (\S+)", text).group(1))
        target = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", text)
        if not target:
            continue
        for pattern in target.group(1).split():
            for port in ports:
                if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")):
                    delays[port] = figure
    return delays


def output_loads(commands, ports):
    # {output: fF} of set_load, the last command winning
    loads = {}
    outputs = [name for name, direction in ports.items() if direction == "output"]
    for _, text in commands:
        match = re.fullmatch(r"set_load (\S+) (\[.*\])", text)
        if not match:
            continue
        figure = float(match.group(1))
        target = match.group(2)
        if target == "[all_outputs]":
            loads.update({name: figure for name in outputs})
        for names in re.findall(r"\[get_ports \{([^}]*)\}\]", target):
            for pattern in names.split():
                loads.update({name: figure for name in outputs
                              if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))})
    return loads


# -------------------------------------------------------------------------
#  Sign-off arrivals
# -------------------------------------------------------------------------


def read_arrivals(path):
    corner = None
    rows = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                match = re.search(r"\bat (\w+) from", line)
                corner = match.group(1) if match and corner is None else corner
                continue
            fields = line.split("\t")
            if header is None:
                if fields != ARRIVAL_COLUMNS:
                    raise ValueError(f"{path}:{number}: columns are not {' '.join(ARRIVAL_COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            try:
                for key in header[2:]:
                    row[key] = float(row[key])
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable figure") from None
            if row["port"] in rows:
                raise ValueError(f"{path}:{number}: {row['port']} listed twice")
            rows[row["port"]] = row
    if corner is None or not rows:
        raise ValueError(f"{path}: no corner line or no rows")
    return corner, rows


def check_clock_transition(report, commands, clocks):
    # The arrival table gives the clock slew of the sign-off session, which
    # comes from the same driving cell as the hand-off SDC's.
    drivers = [text for _, text in commands if text.startswith("set_driving_cell")
               and ("[all_inputs]" in text or all(clock in text for clock in clocks))]
    fixed = [text for _, text in commands if text.startswith(("set_input_transition", "set_clock_transition"))]
    report.check(bool(drivers) and not fixed, "hand-off SDC gives the clock pins a driving cell and no fixed transition",
                 fixed[0] if fixed else drivers[0] if drivers else "no set_driving_cell on the clock ports")


def check_clock_to_output(report, library, pins, ports, arrivals, loads, corner, side):
    # The model keeps early times in the groups with an sdf_cond
    outputs = sorted(name for name, direction in ports.items() if direction == "output")
    missing = [f"{name} is in the arrivals but no output of the netlist" for name in sorted(set(arrivals) - set(outputs))]
    results = []
    for name in outputs:
        row = arrivals.get(name)
        pin = pins.get(name)
        if row is None or pin is None or name not in loads:
            missing.append(f"{name}: no " + ("arrival" if row is None else "Liberty pin" if pin is None else "SDC load"))
            continue
        groups = [timing for timing in arcs(pin, "rising_edge") if timing.attrs.get("related_pin") == row["clock"]
                  and ("sdf_cond" in timing.attrs) == (side == "early")]
        if len(groups) != 1:
            missing.append(f"{name}: {len(groups)} {side} rising_edge groups of {row['clock']}")
            continue
        for kind in ("cell_rise", "cell_fall"):
            tables = groups[0].find(kind)
            if len(tables) != 1:
                missing.append(f"{name}: {len(tables)} {side} {kind} tables")
                continue
            try:
                rows, indices = delay_table(library, tables[0])
            except (ValueError, KeyError, IndexError) as error:
                missing.append(f"{name}: {side} {kind} unread ({error})")
                continue
            load = pin_load(pin, kind, loads[name])
            model = table_at(rows, indices, row[f"clock_slew_{side}"], load)
            arrival = row[f"{side}_{kind.split('_')[1]}"] - row[f"clock_{side}"]
            tolerance = max(ARRIVAL_TOLERANCE_PS, ARRIVAL_TOLERANCE_SHARE * abs(arrival))
            results.append((abs(model - arrival) > tolerance, abs(model - arrival), model - arrival,
                            name, kind, model, arrival, row[f"{side}_{kind.split('_')[1]}"], row[f"clock_{side}"]))
    wrong = sorted((result for result in results if result[0]), key=lambda result: -result[1])
    for _, _, difference, name, kind, model, arrival, total, clock in wrong[:5]:
        report.note(f"{name} {kind}: model {model:.1f} ps, sign-off {arrival:.1f} ps "
                    f"({total:.1f} at the port less {clock:.1f} at the clock pin), {difference:+.1f} ps")
    for text in missing[:5]:
        report.note(text)
    largest = max(results, key=lambda result: result[1]) if results else None
    detail = f"{len(results)} arcs of {len(outputs)} outputs"
    if wrong:
        detail = f"{len(wrong)} of {detail} differ by more than {ARRIVAL_TOLERANCE_PS:.0f} ps or " \
                 f"{ARRIVAL_TOLERANCE_SHARE:.0%}"
    elif largest:
        detail += f", largest difference {largest[2]:+.2f} ps at {largest[3]} {largest[4]}"
    if missing:
        detail += f", {len(missing)} missing or unread"
    report.check(bool(results) and not wrong and not missing,
                 f"{corner} Liberty clock-to-output is the {side} derated sign-off arrival", detail)


# -------------------------------------------------------------------------
#  Reference views
# -------------------------------------------------------------------------


def read_pin_rows(path):
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if not line.startswith("#")]
    if not lines:
        raise ValueError(f"{path}: no header")
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path}: row '{line[:40]}' has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        for key in header:
            if key.endswith("_um"):
                row[key] = round(float(row[key]), 4)
        rows.append(row)
    return header, rows


def check_reference_pins(report, path, reference_path):
    header, rows = read_pin_rows(path)
    reference_header, reference_rows = read_pin_rows(reference_path)
    report.check(header == reference_header, "pin order columns are the reference's", " ".join(header))
    differ = [index for index, (row, reference) in enumerate(zip(rows, reference_rows)) if row != reference]
    for index in differ[:5]:
        report.note(f"row {index + 1}: {' '.join(str(value) for value in rows[index].values())}, "
                    f"reference {' '.join(str(value) for value in reference_rows[index].values())}")
    report.check(len(rows) == len(reference_rows) and not differ, "pin order rows are the reference's, in order",
                 f"{len(rows)} rows against {len(reference_rows)}" + (f", {len(differ)} differ" if differ else ""))


def check_reference_lef(report, lef, reference):
    names = list(lef["pins"])
    reference_names = list(reference["pins"])
    report.check(names == reference_names, "LEF pin names and order are the reference's",
                 f"{len(names)} against {len(reference_names)}"
                 + (f", only here {sorted(set(names) - set(reference_names))[:5]}" if set(names) - set(reference_names) else "")
                 + (f", only in the reference {sorted(set(reference_names) - set(names))[:5]}"
                    if set(reference_names) - set(names) else ""))

    def outline(pin):
        return (pin["direction"], pin["use"],
                sorted((layer, tuple(round(value, 4) for value in rect)) for layer, rect in pin["shapes"]))

    differ = [name for name in names if name in reference["pins"]
              and outline(lef["pins"][name]) != outline(reference["pins"][name])]
    for name in differ[:5]:
        report.note(f"{name}: {outline(lef['pins'][name])[2][:2]}, reference {outline(reference['pins'][name])[2][:2]}")
    report.check(not differ, "LEF pin directions, uses, layers and shapes are the reference's",
                 f"{len(differ)} differ, first {differ[:3]}" if differ else f"{len(names)} pins")


# -------------------------------------------------------------------------
#  Checks
# -------------------------------------------------------------------------


def check_lef(report, lef, design):
    units = design["units"]
    die = design["die"]
    notch = notch_of(design)

    covering = [box for layer, box in design["blockages"] if layer == "PLACEMENT"
                and box[0] <= notch[0] and box[1] <= notch[1] and box[2] >= notch[2] and box[3] >= notch[3]]
    report.check(bool(covering), "DEF placement blockage covers the notch",
                 f"notch from ({notch[0] / units}, {notch[1] / units}) um")
    report.check(lef["name"] == design["name"], "LEF macro name",
                 f"{lef['name']} against {design['name']}")
    size = (round(lef["size"][0] * units), round(lef["size"][1] * units))
    report.check(size == (die[2] - die[0], die[3] - die[1]), "LEF size is the bounding box",
                 f"{lef['size'][0]} x {lef['size'][1]} um")

    # Outline
    outline = [(die[0], die[1]), (die[2], die[1]), (die[2], notch[1]), (notch[0], notch[1]),
               (notch[0], die[3]), (die[0], die[3])]
    overlaps = lef["polygons"].get("OVERLAP", [])
    lef_outline = [[(round(x * units), round(y * units)) for x, y in polygon] for polygon in overlaps]
    report.check(lef_outline == [outline], "LEF OVERLAP polygon is the L",
                 f"notch from ({notch[0] / units}, {notch[1] / units}) um")

    # Pins
    lef_pins = set(lef["pins"])
    def_pins = set(design["pins"])
    report.check(lef_pins == def_pins, "LEF pins are the DEF's",
                 f"{len(lef_pins)} against {len(def_pins)}"
                 + (f", LEF only {sorted(lef_pins - def_pins)[:5]}" if lef_pins - def_pins else "")
                 + (f", DEF only {sorted(def_pins - lef_pins)[:5]}" if def_pins - lef_pins else ""))
    moved = []
    for name in sorted(lef_pins & def_pins):
        lef_pin = lef["pins"][name]
        def_pin = design["pins"][name]
        lef_shapes = sorted((layer, tuple(round(value * units) for value in rect))
                            for layer, rect in lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if lef_shapes != def_shapes or lef_pin["direction"] != def_pin["direction"] \
                or lef_pin["use"] != def_pin["use"]:
            moved.append(name)
            if len(moved) <= 5:
                report.note(f"{name}: LEF {lef_pin['direction']} {lef_pin['use']} "
                            f"{[(layer, tuple(value / units for value in rect)) for layer, rect in lef_shapes][:2]}"
                            f", DEF {def_pin['direction']} {def_pin['use']} "
                            f"{[(layer, tuple(value / units for value in rect)) for layer, rect in def_shapes][:2]}")
    report.check(not moved, "LEF pin layers, positions, directions and uses are the DEF's",
                 f"{len(moved)} differ" if moved else f"{len(lef_pins & def_pins)} pins")

    # Obstructions
    l_rects = [(die[0] / units, die[1] / units, die[2] / units, notch[1] / units),
               (die[0] / units, notch[1] / units, notch[0] / units, die[3] / units)]
    notch_rect = tuple(value / units for value in notch)
    l_area = sum(area(rect) for rect in l_rects)
    in_notch = [(layer, rect) for layer, rects in lef["obs"].items() for rect in rects
                if area(overlap(rect, notch_rect)) > 0]
    report.check(not in_notch, "no LEF obstruction in the notch",
                 f"{len(in_notch)} shapes, first {in_notch[0]}" if in_notch else "")
    outside = [(layer, rect) for layer, rects in lef["obs"].items() for rect in rects
               if not inside_outline(rect, l_rects)]
    report.check(not outside, "every LEF obstruction lies in the L",
                 f"{len(outside)} shapes, first {outside[0]}" if outside else "")
    return l_rects, l_area


def check_layers(report, lef, l_area, limits):
    routing = limits.get("routing", {})
    top_signal = routing.get("top_layer")
    top_supply = routing.get("top_supply_layer")
    if not top_signal or not top_supply:
        report.check(False, "routing layers in the limits", "top_layer or top_supply_layer missing")
        return
    number = lambda name: int(name[1:])
    signal_layers = [f"M{index}" for index in range(1, number(top_signal) + 1)]
    for layer in signal_layers:
        covered = sum(area(rect) for rect in lef["obs"].get(layer, []))
        report.check(0.99 * l_area <= covered <= l_area + 1e-6, f"LEF obstruction covers the L on {layer}",
                     f"{covered:.1f} of {l_area:.1f} um2")
    supply_layers = [f"M{index}" for index in range(number(top_signal) + 1, number(top_supply) + 1)]
    straps = [layer for layer in supply_layers
              if lef["obs"].get(layer) or any(shape[0] == layer for pin in lef["pins"].values()
                                              if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"])]
    report.check(straps == supply_layers, "LEF straps or supply pins on every layer above the signals",
                 f"{', '.join(straps)} of {', '.join(supply_layers)}")
    others = sorted(set(lef["obs"]) - set(signal_layers) - set(supply_layers))
    report.check(not others, "no LEF obstruction on other layers", ", ".join(others))


def check_pin_order(report, table_path, lef):
    rows = []
    with open(table_path) as table:
        lines = [line.rstrip("\n") for line in table if not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        rows.append(dict(zip(header, line.split("\t"))))
    expected = sorted((name, layer, tuple(round(value, 4) for value in rect))
                      for name, pin in lef["pins"].items() for layer, rect in pin["shapes"])
    found = sorted((row["pin"], row["layer"],
                    tuple(round(float(row[key]), 4) for key in ("x0_um", "y0_um", "x1_um", "y1_um")))
                   for row in rows)
    report.check(found == expected, "pin order rows are the LEF's pin shapes",
                 f"{len(found)} rows against {len(expected)} shapes")
    orders = {}
    for row in rows:
        key = (row["edge"], row["pin"] if row["edge"] == "-" else "")
        orders.setdefault(key, []).append(int(row["order"]))
    gaps = [key for key, values in orders.items() if sorted(values) != list(range(1, len(values) + 1))]
    report.check(not gaps, "pin order counts 1 to n along each edge", str(gaps[:3]) if gaps else
                 ", ".join(f"{edge} {len(values)}" for (edge, _), values in sorted(orders.items()) if edge != "-"))


def check_liberty(report, path, corner, ports, l_area):
    library, header = read_liberty(path)
    cells = library.find("cell")
    report.check(len(cells) == 1 and cells[0].args[0] == "trs_tracker", f"{corner} Liberty cell is trs_tracker",
                 f"library {library.args[0]}, cells {[cell.args[0] for cell in cells]}")
    if not cells:
        return library, None, {}
    cell = cells[0]
    cell_area = float(cell.attrs.get("area", "nan"))
    report.check(abs(cell_area - l_area) < 0.01, f"{corner} Liberty area is the L's",
                 f"{cell_area} um2 against {l_area} um2")
    leakage = float(cell.attrs.get("cell_leakage_power", "0"))
    report.check(leakage > 0, f"{corner} Liberty has leakage",
                 f"{leakage} ({library.attrs.get('leakage_power_unit', 'no unit')})")
    report.check(any("typical-only" in text and "estimate" in text for text in header),
                 f"{corner} Liberty header marks the SRAM timing as an estimate")

    pins = liberty_pins(cell)
    directions = {name: group.attrs.get("direction", "") for name, group in pins.items()}
    report.check(set(directions) == set(ports), f"{corner} Liberty pins are the netlist's ports",
                 f"{len(directions)} against {len(ports)}"
                 + (f", Liberty only {sorted(set(directions) - set(ports))[:5]}" if set(directions) - set(ports) else "")
                 + (f", netlist only {sorted(set(ports) - set(directions))[:5]}" if set(ports) - set(directions) else ""))
    wrong = [name for name in set(directions) & set(ports) if directions[name] != ports[name]]
    report.check(not wrong, f"{corner} Liberty pin directions are the netlist's",
                 f"{len(wrong)} differ, first {sorted(wrong)[:3]}" if wrong else "")
    return library, cell, pins


def arcs(pin, kind):
    return [timing for timing in pin.find("timing") if timing.attrs.get("timing_type") == kind]


def check_arcs(report, pins, corner, held, unread, no_hold):
    missing = []
    for name, pin in sorted(pins.items()):
        direction = pin.attrs.get("direction")
        if pin.attrs.get("clock") == "true":
            if not arcs(pin, "max_clock_tree_path") or not arcs(pin, "min_clock_tree_path"):
                missing.append(f"{name}: no clock tree delay")
            continue
        if direction == "input":
            if name in held or name in unread:
                continue
            if not arcs(pin, "setup_rising"):
                missing.append(f"{name}: no setup")
            if name not in no_hold and not arcs(pin, "hold_rising"):
                missing.append(f"{name}: no hold")
        elif direction == "output" and not arcs(pin, "rising_edge"):
            missing.append(f"{name}: no clock-to-output")
    report.check(not missing, f"{corner} Liberty arcs of every port", "; ".join(missing[:5]))


def check_budgets(report, library, pins, limits, sdc_commands, ports):
    entries = [entry for entry in limits.get("timing", {}).get("port", [])
               if MODE in entry.get("modes", [MODE])]
    default = next((entry for entry in entries if entry.get("name") == "*"), {})
    load = default.get("load_ff")
    if load is None:
        report.check(False, "port load in the limits", "no load_ff on the '*' entry")
        return
    clocks = {entry["name"]: entry for entry in limits.get("timing", {}).get("clock", [])
              if MODE in entry.get("modes", [MODE])}

    insertion = {}
    for name in clocks:
        if name not in pins:
            report.check(False, f"clock {name} in the Liberty")
            return
        latest = [worst_constraint(library, timing) for timing in arcs(pins[name], "max_clock_tree_path")]
        earliest = [worst_constraint(library, timing, min) for timing in arcs(pins[name], "min_clock_tree_path")]
        if not latest or not earliest or None in latest + earliest:
            report.check(False, f"{name} insertion delay in the Liberty")
            return
        insertion[name] = (min(earliest), max(latest))
        report.note(f"{name} insertion delay in the model {insertion[name][0]:.1f} to {insertion[name][1]:.1f} ps")

    input_delays = port_delays(sdc_commands, "set_input_delay", ports)
    output_delays = port_delays(sdc_commands, "set_output_delay", ports)
    covered = set()
    for entry in entries:
        if entry.get("name") == "*":
            continue
        pattern = entry["name"]
        members = sorted(name for name in ports if fnmatch.fnmatchcase(name, pattern))
        covered.update(members)
        for direction, key in (("input", "input_ns"), ("output", "output_ns")):
            if key not in entry:
                continue
            budget = entry[key][1] * 1000
            group = [name for name in members if ports[name] == direction]
            if not group:
                report.check(False, f"{pattern} {direction}s under the {budget:.0f} ps budget", "no such ports")
                continue

            # The SDC must give every port of the budget the same figure
            delays = input_delays if direction == "input" else output_delays
            off = [name for name in group if delays.get(name) != budget]
            report.check(not off, f"{pattern} {direction}s take {budget:.0f} ps in the hand-off SDC",
                         f"{len(off)} differ, first {off[0]} at {delays.get(off[0])}" if off else f"{len(group)} ports")

            margins = []
            for name in group:
                pin = pins.get(name)
                if pin is None:
                    continue
                kind = "setup_rising" if direction == "input" else "rising_edge"
                for timing in arcs(pin, kind):
                    clock = timing.attrs.get("related_pin")
                    if clock not in clocks:
                        continue
                    period = clocks[clock]["period_ns"] * 1000
                    uncertainty = clocks[clock]["uncertainty_ns"][1] * 1000
                    early, late = insertion[clock]
                    if direction == "input":
                        # Data leaves outside at the mean arrival, taken at the
                        # model's latest insertion delay
                        setup = worst_constraint(library, timing)
                        margin = period - uncertainty - budget - late - setup
                        figure = setup
                    else:
                        # Captured outside at the model's earliest insertion
                        # delay
                        delay = worst_delay(library, pin, timing, load)
                        margin = period + early - uncertainty - budget - delay
                        figure = delay
                    margins.append((margin, name, clock, figure))
            if not margins:
                report.check(False, f"{pattern} {direction}s leave the {budget:.0f} ps budget", "no arcs")
                continue
            margin, name, clock, figure = min(margins)
            what = "setup" if direction == "input" else "clock-to-output"
            report.check(margin >= 0, f"{pattern} {direction}s leave the {budget:.0f} ps budget",
                         f"worst {name}: {what} {figure:.1f} ps, margin {margin:.1f} ps "
                         f"({len(margins)} arcs)")
    others = sorted(name for name in set(input_delays) | set(output_delays) if name not in covered)
    if others:
        report.note(f"ports with delays but no budget in the limits: {', '.join(others[:8])}"
                    + (f" and {len(others) - 8} more" if len(others) > 8 else ""))


# Every line is an SDC command with figures and object queries, no Tcl
# variable or other command substitution. Braced names are left aside.
def check_sdc_alone(report, path, commands):
    loose = []
    for number, text in commands:
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        if bare.split()[0] not in SDC_COMMANDS or "$" in bare \
                or re.search(r"\[(?!(get_\w+|all_\w+)[ \]])", bare):
            loose.append(f"{number}: {text[:60]}")
    report.check(not loose, f"{path} stands alone", "; ".join(loose[:3]))


def check_gds(report, path, design, empty_pattern):
    try:
        import klayout.db as db
    except ImportError:
        report.check(False, "GDS readable", "the klayout module is not installed")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    report.check(tops == [design["name"]], "GDS top cell is the DEF's design", ", ".join(tops))
    if tops != [design["name"]]:
        return
    top = layout.top_cell()
    units = design["units"]
    box = top.dbbox()
    found = (round(box.left * units), round(box.bottom * units), round(box.right * units), round(box.top * units))
    report.check(found == design["die"], "GDS extent is the DEF's die",
                 f"({box.left}, {box.bottom}) to ({box.right}, {box.top}) um")
    if not empty_pattern:
        return
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + 1
    boxes = [master for master in design["masters"] if re.fullmatch(empty_pattern, master)]
    report.check(bool(boxes), "DEF has the black-box macros", f"pattern {empty_pattern}")
    for master in sorted(boxes):
        index = layout.cell_by_name(master) if layout.has_cell(master) else None
        empty = index is not None and layout.cell(index).is_empty()
        report.check(empty and counts.get(master, 0) == design["masters"][master],
                     f"GDS black box {master}",
                     f"{counts.get(master, 0)} of {design['masters'][master]} placed, "
                     f"{'empty' if empty else 'missing or not empty'}")


def check_spef(report, path, design, ports):
    name = None
    names = {}
    found = {}
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                name = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*D_NET"):
                break
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS" and len(words) >= 2:
                found[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    report.check(name == design["name"], f"SPEF {path} is of the design", f"{name}")
    direction = {"I": "input", "O": "output", "B": "inout"}
    wrong = sorted(port for port in set(found) & set(ports) if direction.get(found[port]) != ports[port])
    report.check(set(found) == set(ports) and not wrong, f"SPEF {path} ports are the netlist's",
                 f"{len(found)} against {len(ports)}" + (f", {len(wrong)} directions differ" if wrong else ""))


def sdc_port_sets(commands, kind):
    found = set()
    for _, text in commands:
        if text.startswith(kind):
            found.update(re.findall(r"\[get_ports \{([^}]*)\}\]", text))
    return {name for names in found for name in names.split()}


def false_hold_ports(commands):
    found = set()
    for _, text in commands:
        if text.startswith("set_false_path") and " -hold" in text and "-to" not in text:
            found.update(name for names in re.findall(r"-from \[get_ports \{([^}]*)\}\]", text)
                         for name in names.split())
    return found


def read_allowed_unread(config_path):
    if not config_path:
        return set()
    with open(config_path, "rb") as config:
        settings = tomllib.load(config)
    return {name for entry in settings.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])}


def read_empty_pattern(config_mk):
    with open(config_mk) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?GDS_ALLOW_EMPTY\s*\??=\s*(\S+)", line)
            if match:
                return match.group(1)
    return None


# -------------------------------------------------------------------------
#  Main
# -------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the signed-off database")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty-slow", required=True)
    parser.add_argument("--liberty-fast", required=True)
    parser.add_argument("--sdc", required=True, help="hand-off SDC of the functional mode")
    parser.add_argument("--sdc-other", nargs="*", default=[], help="hand-off SDC of other modes")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--signoff", help="sign-off configuration, for the allowed unread inputs")
    parser.add_argument("--flow-config", help="flow settings, for the black-box macro pattern")
    parser.add_argument("--arrivals-slow", required=True, help="sign-off output arrivals at SS")
    parser.add_argument("--arrivals-fast", required=True, help="sign-off output arrivals at FF")
    parser.add_argument("--reference-pins", help="pin order of a reference set of views")
    parser.add_argument("--reference-lef", help="LEF abstract of a reference set of views")
    args = parser.parse_args()

    report = Report()
    try:
        design = read_def(args.def_path)
        ports = read_netlist_ports(args.netlist, design["name"])
        lef = read_lef(args.lef)
        with open(args.limits, "rb") as limits_file:
            limits = tomllib.load(limits_file)
        sdc_commands = read_sdc(args.sdc)

        print(f"== LEF {args.lef} against DEF {args.def_path}")
        def_ports = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        report.check(def_ports == set(ports), "DEF signal pins are the netlist's ports",
                     f"{len(def_ports)} against {len(ports)}")
        _, l_area = check_lef(report, lef, design)
        check_layers(report, lef, l_area, limits)

        print(f"== pin order {args.pins}")
        check_pin_order(report, args.pins, lef)

        if args.reference_pins or args.reference_lef:
            print(f"== reference views {args.reference_pins} {args.reference_lef}")
            if args.reference_pins:
                check_reference_pins(report, args.pins, args.reference_pins)
            if args.reference_lef:
                check_reference_lef(report, lef, read_lef(args.reference_lef))

        print(f"== Liberty against netlist {args.netlist}")
        held = sdc_port_sets([c for c in sdc_commands if c[1].startswith("set_case_analysis")], "set_case_analysis")
        unread = read_allowed_unread(args.signoff)
        no_hold = false_hold_ports(sdc_commands)
        report.note(f"no arcs expected on {', '.join(sorted(held | unread))} (held or unread); "
                    f"no hold on {', '.join(sorted(no_hold))} (false path)")
        slow, _, slow_pins = check_liberty(report, args.liberty_slow, "SS", ports, l_area)
        check_arcs(report, slow_pins, "SS", held, unread, no_hold)
        fast, _, fast_pins = check_liberty(report, args.liberty_fast, "FF", ports, l_area)
        check_arcs(report, fast_pins, "FF", held, unread, no_hold)

        print("== clock-to-output against the sign-off arrivals")
        loads = output_loads(sdc_commands, ports)
        clocks = sorted(entry["name"] for entry in limits.get("timing", {}).get("clock", []))
        check_clock_transition(report, sdc_commands, clocks)
        for path, corner, library, pins in ((args.arrivals_slow, "SS", slow, slow_pins),
                                            (args.arrivals_fast, "FF", fast, fast_pins)):
            found, arrivals = read_arrivals(path)
            report.check(found == corner, f"{path} is of {corner}", f"written at {found}")
            for side in ("late", "early"):
                check_clock_to_output(report, library, pins, ports, arrivals, loads, corner, side)

        print(f"== port budgets of mode {MODE} in the SS Liberty, tables up to {TRANSITION_LIMIT_PS:.0f} ps")
        check_budgets(report, slow, slow_pins, limits, sdc_commands, ports)

        print("== hand-off SDC")
        for path in [args.sdc] + args.sdc_other:
            check_sdc_alone(report, path, read_sdc(path))

        print("== SPEF")
        for path in args.spef:
            check_spef(report, path, design, ports)

        print(f"== GDS {args.gds}")
        empty_pattern = read_empty_pattern(args.flow_config) if args.flow_config else None
        check_gds(report, args.gds, design, empty_pattern)
    except (OSError, ValueError, KeyError, IndexError, RuntimeError, tomllib.TOMLDecodeError) as error:
        report.check(False, "inputs readable", f"{type(error).__name__}: {error}")

    verdict = "VIEWS PASS" if report.misses == 0 else "VIEWS FAIL"
    print(f"{verdict}: {report.passes} passed, {report.misses} failed")
    sys.exit(0 if report.misses == 0 else 1)


if __name__ == "__main__":
    main()
