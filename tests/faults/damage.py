#!/usr/bin/env python3
# deliberate test bugs in built files, for the planted faults

import re
import sys

USAGE = "usage: damage.py swap-chain|vt|clock-buffers|unloaded-cell FILE"


# flops 5 and 6 of chain 0 change places in the chain order file
def swap_chain(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    rows = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "0" and fields[1] in ("5", "6"):
            rows[fields[1]] = (number, fields)
    if set(rows) != {"5", "6"}:
        sys.exit("damage: chain 0 has no flops at positions 5 and 6 in %s" % path)
    (first, a), (second, b) = rows["5"], rows["6"]
    a[2], b[2] = b[2], a[2]
    lines[first], lines[second] = " ".join(a), " ".join(b)
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def rename(path, pattern, replacement):
    with open(path) as stream:
        text = stream.read()
    text, count = re.subn(pattern, replacement, text)
    if count == 0:
        sys.exit("damage: nothing matched %s in %s" % (pattern, path))
    with open(path, "w") as stream:
        stream.write(text)
    print("damage: %d changes in %s" % (count, path))


# an inverter on the first net of a DEF whose output drives nothing, as a
# repair inverter left behind when its loads moved away
def unloaded_cell(path):
    with open(path) as stream:
        text = stream.read()
    inverter = "    - planted_unloaded_inverter INVx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;\n"
    text, count = re.subn(r"^(\s*COMPONENTS )(\d+)( ;\n)",
                          lambda match: "%s%d%s%s" % (match.group(1), int(match.group(2)) + 1, match.group(3), inverter),
                          text, count=1, flags=re.MULTILINE)
    if count == 0:
        sys.exit("damage: no COMPONENTS section in %s" % path)
    nets = text.find("\nNETS ")
    if nets < 0:
        sys.exit("damage: no NETS section in %s" % path)
    tail, count = re.subn(r"(\n\s*- \S+)( \()", r"\1 ( planted_unloaded_inverter A )\2", text[nets:], count=1)
    if count == 0:
        sys.exit("damage: no net with a connection in %s" % path)
    with open(path, "w") as stream:
        stream.write(text[:nets] + tail)
    print("damage: planted_unloaded_inverter added in %s" % path)


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    command, path = sys.argv[1:]
    if command == "swap-chain":
        swap_chain(path)
    elif command == "vt":
        # every LVT cell of a DEF becomes SLVT
        rename(path, r"(- \S+ \w+_ASAP7_75t_)L ", r"\1SL ")
    elif command == "unloaded-cell":
        unloaded_cell(path)
    elif command == "clock-buffers":
        # every clock tree buffer of a DEF becomes a BUFx2
        rename(path, r"(- clkbuf\S* )BUFx\w+_ASAP7_75t_L ", r"\1BUFx2_ASAP7_75t_L ")
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
