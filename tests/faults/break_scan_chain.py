#!/usr/bin/env python3
# =========================================================================
#  break_scan_chain.py                deliberate test bug in a scan chain
# =========================================================================
#
# Usage: break_scan_chain.py NETLIST RECORD CHAIN
#
# Ties the scan input of the middle flop of CHAIN, taken from the layout
# flow's chain record, to 0 in the netlist, which is rewritten in place.
# Exits 1 when the flop or its scan input is not found.

import os
import re
import sys


def middle_flop(record, chain):
    members = []
    with open(record) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[0] == str(chain):
                members.append(fields[4].replace("\\", ""))
    return members[len(members) // 2] if members else None


def main():
    if len(sys.argv) != 4:
        print("usage: break_scan_chain.py NETLIST RECORD CHAIN")
        return 2
    netlist, record, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
    flop = middle_flop(record, chain)
    if flop is None:
        print("break_scan_chain: chain %d is not in %s" % (chain, record))
        return 1

    # Escaped or plain instance name after the cell name
    head = re.compile(r"^\s*\S+\s+(\\%s|%s)\s+\(" % (re.escape(flop), re.escape(flop)))
    scan_pin = re.compile(r"\.SI\([^)]*\)")
    inside = False
    broken = None
    temporary = netlist + ".broken"
    with open(netlist) as source, open(temporary, "w") as target:
        for line in source:
            if broken is None and not inside and head.match(line):
                inside = True
            if inside:
                match = scan_pin.search(line)
                if match:
                    broken = match.group(0)
                    line = line[:match.start()] + ".SI(1'b0)" + line[match.end():]
                    inside = False
                elif ");" in line:
                    inside = False
            target.write(line)

    if broken is None:
        os.remove(temporary)
        print("break_scan_chain: no scan input of %s in %s" % (flop, netlist))
        return 1
    os.replace(temporary, netlist)
    print("break_scan_chain: chain %d cut at %s, %s tied to 0" % (chain, flop, broken))
    return 0


if __name__ == "__main__":
    sys.exit(main())
