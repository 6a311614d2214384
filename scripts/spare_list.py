#!/usr/bin/env python3
# =========================================================================
#  spare_list.py                      spare and revision cells of a DEF
# =========================================================================

import re
import sys

# Usage: spare_list.py DEF OUT
# Writes one row a cell: instance, master, lower-left corner in um,
# orientation, state and the net that its output drives. A metal change
# finds its spares and the revision ties here.
#
# States: free (inputs on the group's input tie, output open), used (a
# metal change has connected it), group (the group's input tie and clock
# gate), and for the revision ties drives or open.

OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK"}

REVISION = re.compile(r"^u_regs[./]g_revision\\?\[(\d+)\\?\][./]")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_list.py DEF OUT")
    units = None
    rows = []
    inside = False
    with open(sys.argv[1]) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and ("spare_" in line or "g_revision" in line):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit("spare_list: unread component line: %s" % line.strip()[:80])
                name, master, status, x, y, orient = match.groups()
                if not (name.startswith("spare_") or REVISION.match(name)):
                    continue
                if status != "FIXED":
                    sys.exit("spare_list: %s is %s, not FIXED" % (name, status))
                rows.append((name.replace("\\", ""), master, x, y, orient))
    if units is None or not rows:
        sys.exit("spare_list: no units or no spare cells in %s" % sys.argv[1])
    pins, members = read_nets(sys.argv[1])
    rows = [row + state(row[0], pins, members) for row in rows]
    with open(sys.argv[2], "w") as out:
        out.write("# Spare and revision cells of the routed trs_tracker, written by\n")
        out.write("# scripts/spare_list.py from the final DEF; corners in um\n")
        out.write("instance\tmaster\tx_um\ty_um\torient\tstate\tdrives\n")
        for name, master, x, y, orient, status, drives in sorted(rows):
            out.write("%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\n"
                      % (name, master, int(x) / units, int(y) / units, orient, status, drives))
    used = sorted(row[0] for row in rows if row[5] == "used")
    print("spare_list: %d cells, %d used %s" % (len(rows), len(used), used))


def read_nets(path):
    """Net of each (instance, pin), and the pin count of each net."""
    pins = {}
    members = {}
    inside = False
    current = None
    with open(path) as design:
        for line in design:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)(.*)", line)
            if match:
                current = match.group(1).replace("\\", "")
                members[current] = 0
                text = match.group(2)
            elif current is not None:
                text = line
            else:
                continue
            head = re.split(r"[+;]", text)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins[(instance.replace("\\", ""), pin)] = current
                members[current] += 1
            if "+" in text or ";" in text:
                current = None
    if not members:
        sys.exit("spare_list: no NETS in %s" % path)
    return pins, members


def state(name, pins, members):
    """State of a cell and the net that its output drives."""
    own = {pin: net for (instance, pin), net in pins.items() if instance == name}
    drives = [net for pin, net in own.items() if pin in OUTPUTS and members[net] > 1]
    if REVISION.match(name) or name.startswith("spare_revision_"):
        return ("drives" if drives else "open", drives[0] if drives else "-")
    match = re.match(r"^(spare_[A-Za-z0-9]+_\d{2})_(.+)$", name)
    if match is None:
        sys.exit("spare_list: %s is in no group" % name)
    if match.group(2) in ("tie", "clock_gate"):
        return ("group", "-")
    low = match.group(1) + "_low"
    inputs = [net for pin, net in own.items() if pin not in OUTPUTS and pin not in ("CLK", "SE", "SI")]
    moved = any(net != low for net in inputs)

    # A spare flop's output always feeds the next scan input
    if match.group(2).startswith("flop_"):
        return ("used", drives[0]) if moved else ("free", "-")
    if drives or moved:
        return ("used", drives[0] if drives else "-")
    return ("free", "-")


if __name__ == "__main__":
    main()
