#!/usr/bin/env python3
# =========================================================================
#  observe_cut.py                     deliberate test bug in an observe flop
# =========================================================================
#
# Usage: observe_cut.py NETLIST
#
# Ties the D input of observe flop 3 of lane 1's tap macro B collar to 0 in
# the netlist, which is rewritten in place, so that the macro inputs folded
# into it reach no scan flop. Exits 1 when the flop is not found.

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: observe_cut.py NETLIST")
        return 2
    path = sys.argv[1]
    text = open(path).read()
    flop = re.search(r'(SDFH\w+ \\g_lane\[1\]\.u_lane\.g_shallow\.u_tap_b\.u_collar\.observe\[3\]\S*\s*\(.*?\.D\()([^)]*)(\))',
                     text, re.S)
    if not flop:
        print("observe_cut: observe flop 3 of lane 1's tap macro B not found")
        return 1
    text = text[:flop.start(2)] + "1'b0" + text[flop.end(2):]
    open(path, 'w').write(text)
    print("observe_cut: observe[3] of lane 1's tap macro B tied to 0")
    return 0


if __name__ == '__main__':
    sys.exit(main())
