import re


def _tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


class Def:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        self.dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            raise ValueError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) for value in die.groups())
        self.pins = self._pins(self._section(text, "PINS"))
        self.supply_wires = self._special_wires(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        return match.group(1)

    def _pins(self, section):
        pins = {}
        for statement in section.split(";")[:-1]:
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise ValueError(f"unparsed pin statement: {statement.strip()[:80]}")
            name = words[1]
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not (direction and place and shapes):
                raise ValueError(f"pin {name}: no direction, placement or shape")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise ValueError(f"pin {name}: orientation {orient} is not handled")
            rects = [(layer, int(x1) + x, int(y1) + y, int(x2) + x, int(y2) + y)
                     for layer, x1, y1, x2, y2 in shapes]
            pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                          "special": "+ SPECIAL" in statement, "rects": rects}
        return pins

    @staticmethod
    def _special_wires(section):
        wires = {}
        net = None
        for line in section.splitlines():
            head = re.match(r"\s*- (\S+)", line)
            if head:
                net = head.group(1)
                wires.setdefault(net, [])
                continue
            wire = re.match(r"\s*(?:\+ ROUTED|NEW) (\w+) (\d+)(.*)$", line)
            if not wire:
                continue
            layer, width, rest = wire.group(1), int(wire.group(2)), wire.group(3)
            if width == 0:
                continue
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)", rest)
            if len(points) != 2 or any(point[2] for point in points) or "RECT" in rest or "POLYGON" in rest:
                raise ValueError(f"unparsed special wire of {net}: {line.strip()}")
            (x1, y1, _), (x2, y2, _) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            half = width // 2
            if y1 == y2:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                raise ValueError(f"diagonal special wire of {net}: {line.strip()}")
            wires[net].append((layer,) + rect)
        return wires
