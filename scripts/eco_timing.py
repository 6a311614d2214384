#!/usr/bin/env python3
# =========================================================================
#  eco_timing.py                      changed paths against the spare model
# =========================================================================

"""Tables of a metal change's timing from the reports of eco_timing.tcl.

  eco_timing.py --reports DIR --def DEF --lef LEF... --lib-dir DIR --rc RC_TCL
                --spares CELL... [--drivers CELL...]

DIR holds base_MODE_CORNER.txt and eco_MODE_CORNER.txt. The first table
gives the worst setup and hold slack of the changed registers and of the
paths through each spare, before and after. The second gives, for each
spare on its worst setup path at SS, the wire into it, its own delay, the
wire out and the change in its driver's delay, beside the addition that
the model of scripts/spare_distance.py predicts for its type at the
distance from its driver, with the model's old driver (INVx2) and with
the real one."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import component_box, read_def, read_lef  # noqa: E402
from spare_distance import Model  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def fail(message):
    print(f"eco_timing: FAIL {message}")
    sys.exit(1)


def read_report(path):
    """Each titled section: its slack and the pins of its path in order."""
    if not os.path.exists(path):
        fail(f"no report {path}")
    sections = {}
    title = None
    for line in open(path):
        if line.startswith("=== "):
            title = line[4:].strip()
            sections[title] = {"slack": None, "pins": []}
            continue
        if title is None:
            continue
        match = re.match(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if sections[title]["slack"] is not None:
                fail(f"{path}: two paths under {title}")
            sections[title]["slack"] = float(match.group(1))
            continue
        tokens = line.split()
        edges = [index for index, token in enumerate(tokens) if token in ("v", "^")]
        if edges and sections[title]["slack"] is None and "data" not in line:
            index = edges[0]
            if index >= 2 and index + 1 < len(tokens):
                try:
                    time = float(tokens[index - 1])
                except ValueError:
                    continue
                sections[title]["pins"].append((tokens[index + 1], time))
    return sections


def slack(sections, title):
    if title not in sections:
        fail(f"no section {title}")
    return sections[title]["slack"]


def arc(pins, instance):
    """Times at the input and output pin of INSTANCE on a path, and around them."""
    for index, (pin, time) in enumerate(pins):
        if pin.rsplit("/", 1)[0] == instance and index + 1 < len(pins) \
                and pins[index + 1][0].rsplit("/", 1)[0] == instance:
            before = pins[index - 1] if index > 0 else None
            after = pins[index + 2] if index + 2 < len(pins) else None
            return before, (pin, time), pins[index + 1], after
    return None


def library_group(master):
    """Liberty group of a standard cell, such as SIMPLE_RVT, from its name."""
    flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[master.rsplit("_", 1)[1]]
    if master.startswith(("INV", "BUF", "HB")):
        kind = "INVBUF"
    elif master.startswith(("AO", "A2O")):
        kind = "AO"
    elif master.startswith(("OA", "O2A")):
        kind = "OA"
    else:
        kind = "SIMPLE"
    return f"{kind}_{flavour}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--spares", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    args = parser.parse_args()

    reports = {}
    for side in ("base", "eco"):
        for mode in MODES:
            for corner in CORNERS:
                reports[side, mode, corner] = read_report(os.path.join(args.reports, f"{side}_{mode}_{corner}.txt"))

    # Slack before and after
    print("Changed paths, worst slack in ps (1.3 / 1.4)")
    print(f"{'Path':<48} " + " ".join(f"{mode + ' ' + kind:>17}" for mode in MODES
                                      for kind in ("setup SS", "hold FF")))
    rows = [(f"to {register}/D", f"to {register}/D", True) for register in args.registers]
    rows += [(f"through {spare}", f"through {spare}", False) for spare in args.spares]
    for label, title, in_base in rows:
        cells = []
        for mode in MODES:
            for side_title, corner in ((f"max {title}", "SS"), (f"min {title}", "FF")):
                after = slack(reports["eco", mode, corner], side_title)
                before = slack(reports["base", mode, corner], side_title) if in_base else None
                text = "-" if before is None else f"{before:.1f}"
                text += " / " + ("no path" if after is None else f"{after:.1f}")
                cells.append(f"{text:>17}")
        print(f"{label:<48} " + " ".join(cells))

    # Spares against the model
    masters = read_lef(args.lef)
    design = read_def(args.def_file)

    def centre(instance):
        entry = design.components.get(instance) or design.components.get(instance.replace("[", "\\[").replace("]", "\\]"))
        if entry is None or entry["x"] is None:
            fail(f"no placed instance {instance}")
        box = component_box(entry, masters[entry["master"]])
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, entry["master"]

    model = Model(args.lib_dir, args.rc)
    print()
    print("Spares on their worst setup path, func at SS, in ps")
    print(f"{'Spare':<24} {'Type':<22} {'Driver':<26} {'um':>5} {'wire in':>8} {'cell':>6} {'wire out':>9} "
          f"{'driver +':>9} {'sum':>6} {'model':>6} {'own':>6}")
    for spare in args.spares:
        pins = reports["eco", "func", "SS"][f"max through {spare}"]["pins"]
        found = arc(pins, spare)
        if found is None:
            fail(f"no arc of {spare} on its path")
        before, pin_in, pin_out, after = found
        if before is None or after is None:
            fail(f"{spare} starts or ends its path")
        driver = before[0].rsplit("/", 1)[0]
        x, y, master = centre(spare)
        driver_x, driver_y, driver_master = centre(driver)
        distance = abs(x - driver_x) + abs(y - driver_y)
        wire_in = pin_in[1] - before[1]
        cell = pin_out[1] - pin_in[1]
        wire_out = after[1] - pin_out[1]

        # The driver's own delay, before and after it took the spare's pin
        change = 0.0
        base_title = f"max through {driver}"
        if base_title in reports["base", "func", "SS"] and base_title in reports["eco", "func", "SS"]:
            delays = []
            for side in ("base", "eco"):
                path = arc(reports[side, "func", "SS"][base_title]["pins"], driver)
                if path is None:
                    fail(f"no arc of {driver} in the {side} report")
                delays.append(path[2][1] - path[1][1])
            change = delays[1] - delays[0]
        elif not driver.startswith("spare_"):
            fail(f"driver {driver} of {spare} has no report before and after")
        total = wire_in + cell + wire_out + change
        predicted = model.addition(master, distance)
        own = Model(args.lib_dir, args.rc, (driver_master, library_group(driver_master))).addition(master, distance)
        print(f"{spare:<24} {master:<22} {driver:<26} {distance:5.1f} {wire_in:8.1f} {cell:6.1f} {wire_out:9.1f} "
              f"{change:9.1f} {total:6.1f} {predicted:6.1f} {own:6.1f}")


if __name__ == "__main__":
    main()
