#!/usr/bin/env python3
# =========================================================================
#  eco_splice.py                      patched DEF from base and patch route
# =========================================================================

"""Writes the patched DEF of a metal change: the base DEF line for line,
with the entries of the touched nets taken from the patch session's DEF.
A net routed anew takes its whole entry from there; a branched net keeps
its base entry and gains the new pins and the branch's wiring."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def fail(message):
    print(f"eco_splice: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_nets(lines):
    """Start line of the NETS section, its end, and each entry's lines."""
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        fail("no NETS section")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        match = NET_START.match(lines[index])
        if match:
            current = plain(match.group(1))
            if current in entries:
                fail(f"net {current} twice")
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"line {index + 1} outside a net")
        entries[current].append(lines[index])
    return start, end, entries, order


def wiring(entry):
    """The routing statements of an entry, from its first + ROUTED on."""
    text = "".join(entry)
    position = text.find("+ ROUTED")
    if position < 0:
        return None
    body = text[position + len("+ ROUTED"):].rstrip()
    if not body.endswith(";"):
        fail("an entry does not end with ;")
    return body[:-1].rstrip()


def pins(entry):
    head = "".join(entry).split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patch", required=True, help="DEF of the patch session")
    parser.add_argument("--nets", required=True, help="patch_nets.tsv of the patch session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).readlines()
    patch = open(args.patch).readlines()
    base_start, base_end, base_entries, base_order = read_nets(base)
    _, _, patch_entries, _ = read_nets(patch)

    treatments = []
    with open(args.nets) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["net", "treatment", "branch_from", "new_pins"]:
            fail(f"{args.nets} has header {header}")
        for line in table:
            net, treatment, branch_from, new_pins = line.rstrip("\n").split("\t")
            treatments.append((net, treatment, branch_from, new_pins.split() if new_pins != "-" else []))

    replaced = {}
    added = []
    for net, treatment, branch_from, new_pins in treatments:
        if treatment == "route":
            entry = patch_entries.get(net)
            if entry is None:
                fail(f"patch session has no net {net}")
            if wiring(entry) is None and len(pins(entry)) > 1:
                fail(f"net {net} is not routed in the patch session")
            if net in base_entries:
                replaced[net] = entry
            else:
                added.append(entry)
        elif treatment == "branch":
            entry = base_entries.get(net)
            branch = patch_entries.get(net + "__branch")
            if entry is None or branch is None:
                fail(f"net {net} or its branch is missing")
            branch_wiring = wiring(branch)
            if branch_wiring is None:
                fail(f"branch of {net} is not routed")
            branch_pins = {f"{plain(inst)}/{pin}" for inst, pin in pins(branch)}
            wanted = set(new_pins) | {branch_from}
            if branch_pins != wanted:
                fail(f"branch of {net} has pins {sorted(branch_pins)}, expected {sorted(wanted)}")
            text = "".join(entry).rstrip()
            if not text.endswith(";") or "+ ROUTED" not in text:
                fail(f"base entry of {net} is not a routed entry")
            head, rest = text.split(" + USE SIGNAL", 1)
            new_pin_text = "".join(
                f" ( {inst} {pin} )" for inst, pin in pins(branch)
                if f"{plain(inst)}/{pin}" in new_pins)
            text = head + new_pin_text + " + USE SIGNAL" + rest[:-1].rstrip()
            text += "\n      NEW" + branch_wiring + " ;\n"
            replaced[net] = [text]
        else:
            fail(f"net {net} has treatment {treatment}")

    output = base[:base_start]
    output.append(f"NETS {len(base_order) + len(added)} ;\n")
    for net in base_order:
        output.extend(replaced.get(net, base_entries[net]))
    for entry in added:
        output.extend(entry)
    output.extend(base[base_end:])
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"eco_splice: {len(replaced)} nets replaced, {len(added)} added, {args.out}")


if __name__ == "__main__":
    main()
