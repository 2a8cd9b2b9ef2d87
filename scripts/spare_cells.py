import gzip
import math
import re

# the floorplan lists orientations as the database names them, DEF by its own names
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_list(path, prefix):
    """Spare cells and ties of the floorplan's list, in list order."""
    cells = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = text.split()
            if not words:
                continue
            if len(words) != 6 or words[5] not in DEF_ORIENT:
                raise ValueError(f"{path}:{number}: line not parsed: {text.strip()}")
            name, master, island, x, y, orient = words
            if not name.startswith(f"{prefix}{island}_"):
                raise ValueError(f"{path}:{number}: {name} is not named after island {island}")
            try:
                x, y = float(x), float(y)
            except ValueError:
                raise ValueError(f"{path}:{number}: line not parsed: {text.strip()}") from None
            cells.append({"name": name, "master": master, "island": island, "x": x, "y": y,
                          "orient": DEF_ORIENT[orient]})
    if not cells:
        raise ValueError(f"{path}: no spare cell listed")
    names = [cell["name"] for cell in cells]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a spare cell is listed twice")
    return cells


def read_used(path, cells):
    """Names of the spare cells that a metal change has used, one a line; each must be on the list."""
    listed = {cell["name"] for cell in cells}
    used = set()
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = text.split()
            if not words:
                continue
            if len(words) != 1 or words[0] not in listed:
                raise ValueError(f"{path}:{number}: not a spare cell of the list: {text.strip()}")
            used.add(words[0])
    return used


def read_sinks(path):
    """Register clock sinks of one corner as the clock report writes them, by instance."""
    sinks = {}
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = text.split()
            try:
                name, clock, x, y, arrival, net = words
                x, y, arrival = float(x), float(y), float(arrival)
            except ValueError:
                raise ValueError(f"{path}:{number}: line not parsed: {text.strip()}") from None
            if not all(math.isfinite(value) for value in (x, y, arrival)):
                raise ValueError(f"{path}:{number}: line not parsed: {text.strip()}")
            if name in sinks:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            sinks[name] = {"clock": clock, "x": x, "y": y, "arrival": arrival, "net": net}
    if not sinks:
        raise ValueError(f"{path}: no clock sink")
    return sinks


def read_corners(paths):
    """Sinks of each corner ({corner: path}), which must be the same registers on the same nets."""
    corners = {corner: read_sinks(path) for corner, path in paths.items()}
    (first, reference), *others = corners.items()
    for corner, sinks in others:
        if sinks.keys() != reference.keys():
            raise ValueError(f"the clock sinks of {corner} are not those of {first}")
        for name, sink in sinks.items():
            if [sink[key] for key in ("clock", "x", "y", "net")] != \
                    [reference[name][key] for key in ("clock", "x", "y", "net")]:
                raise ValueError(f"{name} is not at the same place, clock or net at {corner} as at {first}")
    return corners


def tree_arrivals(corners, clock, net, centre, reach):
    """Fields of one clock tree at an island: the mean arrival at the leaf net's own sinks at each corner,
    then the number of that clock's registers within reach of the centre and their earliest and latest
    arrival at each corner, empty when there are none."""
    reference = next(iter(corners.values()))
    own = [name for name, sink in reference.items() if sink["clock"] == clock and sink["net"] == net]
    if not own:
        raise ValueError(f"{net} drives no register of {clock} in the clock report")
    near = [name for name, sink in reference.items() if sink["clock"] == clock
            and math.hypot(sink["x"] - centre[0], sink["y"] - centre[1]) <= reach]
    fields = [f"{sum(sinks[name]['arrival'] for name in own) / len(own):.2f}" for sinks in corners.values()]
    fields.append(str(len(near)))
    for sinks in corners.values():
        arrivals = [sinks[name]["arrival"] for name in near]
        fields += [f"{min(arrivals):.2f}", f"{max(arrivals):.2f}"] if arrivals else ["", ""]
    return fields


def tree_columns(clock, corners):
    """Column names of tree_arrivals, after the clock and the corners."""
    return ([f"{clock}_leaf_{corner.lower()}_ps" for corner in corners] + [f"{clock}_near_registers"]
            + [f"{clock}_near_{corner.lower()}_{end}_ps" for corner in corners for end in ("min", "max")])


def read_lefs(paths):
    """{master: {"class", "size", "pins": {pin: direction}}}, supply pins left out."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for text in stream:
                words = text.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, pin = words[1], None
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[name]["pins"].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(stream, section):
    """Statements of a DEF section as word lists, from the line after its header."""
    pending = []
    for text in stream:
        words = text.split()
        if not words:
            continue
        if not pending and words[:2] == ["END", section]:
            return
        pending += words
        if pending[-1] == ";" or pending[-1].endswith(";"):
            yield pending
            pending = []
    raise ValueError(f"no END {section}")


def read_def(path, wired=()):
    """Units, components, each net's connections and, for the nets in wired, the routed points and segments."""
    layout = {"dbu": None, "components": {}, "nets": {}, "wires": {}}
    seen = set()
    with open(path) as stream:
        for text in stream:
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                layout["dbu"] = int(words[3])
            elif words[0] == "COMPONENTS":
                seen.add("COMPONENTS")
                for statement in statements(stream, "COMPONENTS"):
                    if statement[0] != "-" or len(statement) < 3:
                        raise ValueError(f"component not parsed: {' '.join(statement[:8])}")
                    status, x, y, orient = "UNPLACED", None, None, None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                            status = word
                            x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                    layout["components"][plain(statement[1])] = {"master": statement[2], "status": status,
                                                                 "x": x, "y": y, "orient": orient}
            elif words[0] == "NETS":
                seen.add("NETS")
                for statement in statements(stream, "NETS"):
                    if statement[0] != "-" or len(statement) < 2:
                        raise ValueError(f"net not parsed: {' '.join(statement[:8])}")
                    name = plain(statement[1])
                    body = " ".join(statement[2:])
                    head, _, rest = body.partition("+")
                    layout["nets"][name] = [(plain(owner), pin) for owner, pin in CONNECTION.findall(head)]
                    if name in wired:
                        layout["wires"][name] = routed_shapes(rest)
    if layout["dbu"] is None or not {"COMPONENTS", "NETS"} <= seen:
        raise ValueError(f"{path}: no UNITS, COMPONENTS or NETS section")
    return layout


def routed_shapes(text):
    """Segments of a net's routing as ((x1, y1), (x2, y2)); a via alone is a segment of length zero."""
    shapes = []
    for piece in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\+ NOSHIELD\b", text):
        piece = piece.split("RECT")[0].split("VIRTUAL")[0]
        previous = None
        for x_text, y_text in POINT.findall(piece):
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            shapes.append((previous or (x, y), (x, y)))
            previous = (x, y)
    return shapes


def distance_to_segment(point, segment):
    """Manhattan distance from a point to a horizontal, vertical or zero-length segment."""
    (x1, y1), (x2, y2) = segment
    x = min(max(point[0], min(x1, x2)), max(x1, x2))
    y = min(max(point[1], min(y1, y2)), max(y1, y2))
    return abs(point[0] - x) + abs(point[1] - y)


# Liberty

def _block(text, start):
    """Text of the brace block that opens at or after start."""
    depth = 0
    opening = text.index("{", start)
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def _groups(text, kind):
    """(name, body) of each group of a kind at the top level of a block."""
    found = []
    index = 0
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*{{")
    while True:
        match = pattern.search(text, index)
        if not match:
            return found
        body = _block(text, match.start())
        found.append((match.group(1).strip(), body))
        index = match.start() + len(body) + 2


def _numbers(text, name):
    match = re.search(rf"{name}\s*\(([^;]*)\)\s*;", text)
    if not match:
        raise ValueError(f"no {name}")
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]


def read_liberty(paths, cells):
    """Pin capacitances (fF) and the rise delay tables (ps) of the named cells."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        wanted = [cell for cell in cells if cell not in found and f"cell ({cell})" in text]
        if not wanted:
            continue
        time_unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
        cap_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        time_scale = {"ps": 1.0, "ns": 1000.0}[time_unit.group(1) if time_unit else "ns"]
        cap_scale = {"ff": 1.0, "pf": 1000.0}[cap_unit.group(1).lower() if cap_unit else "pf"]
        for cell in wanted:
            body = _block(text, text.index(f"cell ({cell})"))
            pins, delays = {}, {}
            for pin, pin_body in _groups(body, "pin"):
                outer = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", pin_body))
                capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", outer)
                if capacitance:
                    pins[pin] = float(capacitance.group(1)) * cap_scale
                for _, timing in _groups(pin_body, "timing"):
                    related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
                    rise = _groups(timing, "cell_rise")
                    if related and rise:
                        table = rise[0][1]
                        delays[(related.group(1), pin)] = (
                            [value * time_scale for value in _numbers(table, "index_1")[0]],
                            [value * cap_scale for value in _numbers(table, "index_2")[0]],
                            [[value * time_scale for value in row] for row in _numbers(table, "values")])
            found[cell] = {"pins": pins, "delays": delays}
    return found


def table_delay(table, slew, load):
    """Bilinear interpolation of an NLDM table, extrapolated linearly at its edges."""
    slews, loads, values = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((k for k, item in enumerate(axis) if item > value), len(axis)) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_part = bracket(slews, slew)
    column, column_part = bracket(loads, load)
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * column_part
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_part
    return low + (high - low) * row_part
