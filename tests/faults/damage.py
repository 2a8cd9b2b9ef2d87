#!/usr/bin/env python3
# deliberate test bugs in built files, for the planted faults

import re
import sys

USAGE = "usage: damage.py swap-chain|vt|clock-buffers|unloaded-cell|gate-delay|spare-moved|used-dropped FILE"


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


# two delay buffers between one RTL clock gate's clock pin and its tree net,
# placed at the gate as the tree's trim places its own, so that the gate's
# registers land about two buffer delays behind their aim
def gate_delay(path, gate="u_rate_control.u_init_gate.u_icg", count=2):
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"^\s*- %s \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)" % re.escape(gate), text, flags=re.MULTILINE)
    if not found:
        sys.exit("damage: no component %s in %s" % (gate, path))
    buffers = "".join("    - planted_gate_delay_%d BUFx2_ASAP7_75t_L + PLACED ( %s %s ) N ;\n"
                      % (index, found.group(1), found.group(2)) for index in range(count))
    text, done = re.subn(r"^(\s*COMPONENTS )(\d+)( ;\n)",
                         lambda match: "%s%d%s%s" % (match.group(1), int(match.group(2)) + count, match.group(3), buffers),
                         text, count=1, flags=re.MULTILINE)
    if done == 0:
        sys.exit("damage: no COMPONENTS section in %s" % path)
    pin = "( %s CLK )" % gate
    if text.count(pin) != 1:
        sys.exit("damage: %s is on %d nets in %s" % (pin, text.count(pin), path))
    text = text.replace(pin, "( planted_gate_delay_0 A )")
    loads = ["( planted_gate_delay_%d A )" % (index + 1) for index in range(count - 1)] + [pin]
    nets = "".join("    - planted_gate_delay_net_%d ( planted_gate_delay_%d Y ) %s + USE CLOCK ;\n" % (index, index, load)
                   for index, load in enumerate(loads))
    text, done = re.subn(r"^(NETS )(\d+)( ;\n)",
                         lambda match: "%s%d%s%s" % (match.group(1), int(match.group(2)) + count, match.group(3), nets),
                         text, count=1, flags=re.MULTILINE)
    if done == 0:
        sys.exit("damage: no NETS section in %s" % path)
    with open(path, "w") as stream:
        stream.write(text)
    print("damage: %d delay buffers ahead of %s in %s" % (count, gate, path))


# the first spare cell of a DEF moves ten sites east, as a placer that took a
# firm cell for a movable one would leave it
def spare_moved(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^\s*- (spare_\S+) \S+ \+ FIXED \( (\d+) ", text, re.M)
    if not match:
        sys.exit("damage: no fixed spare cell in %s" % path)
    text = text[:match.start(2)] + str(int(match.group(2)) + 540) + text[match.end(2):]
    with open(path, "w") as stream:
        stream.write(text)
    print("damage: %s moved 0.54 um east in %s" % (match.group(1), path))


# the list of spare cells that the ECO used loses its first name
def used_dropped(path):
    with open(path) as stream:
        lines = [line for line in stream if line.strip()]
    if len(lines) < 2:
        sys.exit("damage: %s lists fewer than two used spare cells" % path)
    with open(path, "w") as stream:
        stream.writelines(lines[1:])
    print("damage: %s left out of %s" % (lines[0].strip(), path))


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
    elif command == "spare-moved":
        spare_moved(path)
    elif command == "clock-buffers":
        # every clock tree buffer of a DEF becomes a BUFx2
        rename(path, r"(- clkbuf\S* )BUFx\w+_ASAP7_75t_L ", r"\1BUFx2_ASAP7_75t_L ")
    elif command == "gate-delay":
        gate_delay(path)
    elif command == "used-dropped":
        used_dropped(path)
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
