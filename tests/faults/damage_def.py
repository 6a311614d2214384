#!/usr/bin/env python3
# =========================================================================
#  damage_def.py                      deliberate test bug in a built DEF
# =========================================================================
#
# Usage: damage_def.py pin NAME DEF    put pin NAME on the left edge
#        damage_def.py cell DEF        move one logic cell into the notch
#
# The DEF is rewritten in place. Exits 1 when nothing was changed, so a
# fault whose target has gone cannot pass for a caught one.

import os
import re
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
LOCATION = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def damage(path, action, pin_name=None):
    die = None
    section = None
    in_pin = False
    box_left = None
    changed = None
    temporary = path + ".damaged"

    with open(path) as source, open(temporary, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                die = [int(word) for word in re.findall(r"-?\d+", line)[:4]]
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None

            # Pin: shape offset, then its location moved to the left edge
            elif action == "pin" and section == "PINS" and changed is None:
                if words[:2] == ["-", pin_name]:
                    in_pin = True
                if in_pin and "LAYER" in words and box_left is None:
                    box_left = int(words[words.index("LAYER") + 3])
                match = LOCATION.search(line) if in_pin else None
                if match and box_left is not None:
                    x = die[0] - box_left
                    line = line[:match.start()] + "+ %s ( %d %s ) N" % (match.group(1), x, match.group(3)) \
                        + line[match.end():]
                    changed = "pin %s to (%d, %s) on the left edge" % (pin_name, x, match.group(3))

            # Cell: the first placed logic cell, to the middle of the notch
            elif action == "cell" and section == "COMPONENTS" and changed is None:
                match = LOCATION.search(line)
                if match and match.group(1) == "PLACED" and len(words) > 2 \
                        and not words[2].startswith(PHYSICAL):
                    x = die[0] + 3 * (die[2] - die[0]) // 4
                    y = die[1] + 3 * (die[3] - die[1]) // 4
                    line = line[:match.start()] + "+ PLACED ( %d %d ) %s" % (x, y, match.group(4)) \
                        + line[match.end():]
                    changed = "cell %s to (%d, %d) in the notch" % (words[1], x, y)
            target.write(line)

    if changed is None:
        os.remove(temporary)
        print("damage_def: nothing changed in %s" % path)
        return 1
    os.replace(temporary, path)
    print("damage_def: %s" % changed)
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "pin":
        return damage(sys.argv[3], "pin", sys.argv[2])
    if len(sys.argv) == 3 and sys.argv[1] == "cell":
        return damage(sys.argv[2], "cell")
    print("usage: damage_def.py pin NAME DEF | damage_def.py cell DEF")
    return 2


if __name__ == "__main__":
    sys.exit(main())
