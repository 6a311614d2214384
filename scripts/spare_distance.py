#!/usr/bin/env python3
# =========================================================================
#  spare_distance.py                  spare reach from the delay budget
# =========================================================================

"""Largest distance D from a logic cell to the spare it may use.

A metal change that puts a spare into a net runs a wire from the net to
the spare and one back, each D long. The addition to the path is the old
driver's delay over the wire out and the spare's pin, against its old
load; the spare's delay at the slew that arrives, over the wire back and
the old load; the old load's delay at the spare's slower edge, against
the driver's; and the Elmore delay of both wires into their pins. Each
figure is the larger of rise and fall over every arc, at SS, times the
sign-off derate.

  spare_distance.py LIB_DIR RC_TCL BUDGET_PS [DRIVER]

prints for each spare type the addition at 0 and 20 um and the distance
at which it reaches the budget, and the least of these. DRIVER replaces
the old driver (INVx2_ASAP7_75t_R).
"""

import gzip
import re
import sys
from bisect import bisect_left
from pathlib import Path

SLEW_PS = 20.0      # input slew of the old driver
LOAD_FF = 1.0       # what the old load cell drives
DERATE = 1.05       # late derate of the sign-off timing

# Spare types with the Liberty group that holds them, the net's old
# driver and its old load
TYPES = [
    ("NAND2x2_ASAP7_75t_SL", "SIMPLE_SLVT"),
    ("NOR2x2_ASAP7_75t_SL", "SIMPLE_SLVT"),
    ("AOI22x1_ASAP7_75t_SL", "AO_SLVT"),
    ("OAI22x1_ASAP7_75t_SL", "OA_SLVT"),
    ("XOR2x1_ASAP7_75t_SL", "SIMPLE_SLVT"),
    ("XNOR2x1_ASAP7_75t_SL", "SIMPLE_SLVT"),
    ("INVx3_ASAP7_75t_SL", "INVBUF_SLVT"),
    ("BUFx4_ASAP7_75t_SL", "INVBUF_SLVT"),
]
DRIVER = ("INVx2_ASAP7_75t_R", "INVBUF_RVT")
LOAD = ("INVx1_ASAP7_75t_R", "INVBUF_RVT")


def read_text(lib_dir, group):
    files = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_SS_nldm_*.lib*"))
    if not files:
        sys.exit(f"spare_distance: no Liberty file for {group} in {lib_dir}")
    path = files[0]
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"spare_distance: no cell {cell}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    sys.exit(f"spare_distance: cell {cell} does not end")


def numbers(text):
    return [float(item) for item in re.findall(r"[-+0-9.eE]+", text)]


def tables(body, kind):
    """Every cell_rise or cell_fall table of the cell as (slews, loads, rows)."""
    found = []
    for match in re.finditer(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
        block = match.group(1)
        index_1 = re.search(r'index_1\s*\("([^"]*)"\)', block)
        index_2 = re.search(r'index_2\s*\("([^"]*)"\)', block)
        values = re.search(r"values\s*\((.*?)\)\s*;", block, re.S)
        if not (index_1 and index_2 and values):
            sys.exit(f"spare_distance: unread {kind} table")
        slews = numbers(index_1.group(1))
        loads = numbers(index_2.group(1))
        flat = numbers(values.group(1))
        if len(flat) != len(slews) * len(loads):
            sys.exit(f"spare_distance: {kind} table of the wrong size")
        rows = [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
        found.append((slews, loads, rows))
    if not found:
        sys.exit(f"spare_distance: no {kind} table")
    return found


def interpolate(axis, value):
    index = min(max(bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, index, (value - low) / (high - low)


def lookup(table, slew, load):
    slews, loads, rows = table
    s0, s1, fs = interpolate(slews, slew)
    l0, l1, fl = interpolate(loads, load)
    low = rows[s0][l0] + (rows[s0][l1] - rows[s0][l0]) * fl
    high = rows[s1][l0] + (rows[s1][l1] - rows[s1][l0]) * fl
    return low + (high - low) * fs


def worst(body, kinds, slew, load):
    value = 0.0
    for kind in kinds:
        for table in tables(body, kind):
            value = max(value, lookup(table, slew, load))
    return value


def delay(body, load, slew=SLEW_PS):
    """Worst rise or fall delay over the cell's arcs."""
    return worst(body, ("cell_rise", "cell_fall"), slew, load)


def transition(body, load, slew=SLEW_PS):
    """Worst rise or fall output slew over the cell's arcs."""
    return worst(body, ("rise_transition", "fall_transition"), slew, load)


def input_cap(body):
    caps = [float(item) for item in re.findall(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body)]
    if not caps:
        sys.exit("spare_distance: no pin capacitance")
    return max(caps)


def signal_rc(rc_tcl):
    text = Path(rc_tcl).read_text()
    match = re.search(r"set_wire_rc -signal -resistance ([0-9.eE+-]+) -capacitance ([0-9.eE+-]+)", text)
    if not match:
        sys.exit(f"spare_distance: no signal wire values in {rc_tcl}")
    return float(match.group(1)), float(match.group(2))


class Model:
    """Addition of a spare at a distance, by the rule of the module text."""

    def __init__(self, lib_dir, rc_tcl, driver=DRIVER):
        self.lib_dir = lib_dir
        self.r_per_um, self.c_per_um = signal_rc(rc_tcl)      # kohm and fF per um
        self.texts = {}
        self.driver = self.body_of(*driver)
        self.load = self.body_of(*LOAD)
        self.load_pin = input_cap(self.load)

    def body_of(self, cell, group):
        if group not in self.texts:
            self.texts[group] = read_text(self.lib_dir, group)
        return cell_body(self.texts[group], cell)

    def added(self, body, distance):
        r_per_um, c_per_um = self.r_per_um, self.c_per_um
        driver, load, load_pin = self.driver, self.load, self.load_pin
        wire = c_per_um * distance
        spare_pin = input_cap(body)
        # Old driver into the wire out and the spare, against its old load
        old = delay(driver, wire + spare_pin) - delay(driver, load_pin)
        slew_in = transition(driver, wire + spare_pin) + 2.2 * r_per_um * distance * (wire / 2 + spare_pin)
        spare = delay(body, wire + load_pin, slew_in)
        slew_out = transition(body, wire + load_pin, slew_in) + 2.2 * r_per_um * distance * (wire / 2 + load_pin)
        # The load sees the spare's slower edge in place of the driver's
        slew_old = transition(driver, load_pin)
        load_change = delay(load, LOAD_FF, slew_out) - delay(load, LOAD_FF, slew_old)
        elmore = r_per_um * distance * (wire / 2 + spare_pin) + r_per_um * distance * (wire / 2 + load_pin)
        return DERATE * (old + spare + load_change + elmore)

    def addition(self, cell, distance):
        """Addition in ps of the spare type CELL at DISTANCE um."""
        group = dict(TYPES)[cell]
        return self.added(self.body_of(cell, group), distance)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    lib_dir, rc_tcl, budget = sys.argv[1], sys.argv[2], float(sys.argv[3])
    driver = DRIVER
    if len(sys.argv) == 5:
        driver = (sys.argv[4], "INVBUF_RVT" if sys.argv[4].startswith(("INV", "BUF")) else "SIMPLE_RVT")
    model = Model(lib_dir, rc_tcl, driver)
    added = model.added
    r_per_um, c_per_um = model.r_per_um, model.c_per_um

    print(f"# signal wire {r_per_um * 1000:.1f} ohm/um, {c_per_um:.4f} fF/um; slew {SLEW_PS:.0f} ps; "
          f"old load {LOAD_FF:.1f} fF; derate {DERATE}; budget {budget:.1f} ps")
    print(f"{'type':<22} {'at 0 um':>8} {'at 20 um':>9} {'D (um)':>7}")
    least = None
    for cell, group in TYPES:
        body = model.body_of(cell, group)
        low, high = 0.0, 500.0
        if added(body, 0.0) > budget:
            sys.exit(f"spare_distance: {cell} misses the budget next to the net")
        for _ in range(60):
            middle = (low + high) / 2
            if added(body, middle) <= budget:
                low = middle
            else:
                high = middle
        print(f"{cell:<22} {added(body, 0.0):8.1f} {added(body, 20.0):9.1f} {low:7.1f}")
        least = low if least is None else min(least, low)
    print(f"least D {least:.1f} um")


if __name__ == "__main__":
    main()
