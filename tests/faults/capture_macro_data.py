#!/usr/bin/env python3
# =========================================================================
#  capture_macro_data.py              deliberate test bug in a read bypass
# =========================================================================
#
# Usage: capture_macro_data.py NETLIST
#
# Connects the D input of lane 0's first tap A read data flop to bit 0 of
# tap macro A's read data, around the collar's bypass, in the netlist,
# which is rewritten in place. Exits 1 when either is not found.

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: capture_macro_data.py NETLIST")
        return 2
    path = sys.argv[1]
    text = open(path).read()

    macro = re.search(r'fakeram_256x64 \\g_lane\[0\]\.u_lane\.g_shallow\.u_tap_a\.u_macro\s*\((.*?)\);', text, re.S)
    if not macro:
        print("capture_macro_data: tap macro A of lane 0 not found")
        return 1
    bits = re.search(r'\.rd_out\(\{(.*?)\}\)', macro.group(1), re.S)
    if not bits:
        print("capture_macro_data: no read data bus on the macro")
        return 1
    read_bit = bits.group(1).split(',')[-1].strip()
    if read_bit.startswith('\\'):
        read_bit += ' '


    flop = re.search(r'(SDFH\w+ \\g_lane\[0\]\.u_lane\.g_shallow\.tap_a_data\[0\]\S*\s*\(.*?\.D\()([^)]*)(\))', text, re.S)
    if not flop:
        print("capture_macro_data: read data flop tap_a_data[0] of lane 0 not found")
        return 1
    text = text[:flop.start(2)] + read_bit + text[flop.end(2):]
    open(path, 'w').write(text)
    print("capture_macro_data: tap_a_data[0] of lane 0 now reads %s" % read_bit.strip())
    return 0


if __name__ == '__main__':
    sys.exit(main())
