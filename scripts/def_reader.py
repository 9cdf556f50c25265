"""DEF and LEF readers for the layout checks"""

import re

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
SKIPPED_SECTIONS = {"VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "STYLES", "SCANCHAINS"}
SECTIONS = SKIPPED_SECTIONS | {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY"}


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sites and masters: class, size in um and pin directions."""
    sites = {}
    masters = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            site = None
            pin = None
            for line in lef:
                tokens = line.replace(";", " ").split()
                if not tokens:
                    continue
                keyword = tokens[0]
                if keyword == "SITE" and macro is None and len(tokens) == 2:
                    site = tokens[1]
                elif keyword == "MACRO":
                    macro = tokens[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}}
                elif keyword == "END" and len(tokens) == 2 and tokens[1] in (macro, site, pin):
                    if tokens[1] == pin:
                        pin = None
                    elif tokens[1] == macro:
                        macro = None
                    else:
                        site = None
                elif keyword == "SIZE" and len(tokens) >= 4:
                    size = (float(tokens[1]), float(tokens[3]))
                    if macro and pin is None:
                        masters[macro]["size"] = size
                    elif site and macro is None:
                        sites[site] = size
                elif macro and keyword == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(tokens[1:])
                elif macro and keyword == "PIN":
                    pin = tokens[1]
                    masters[macro]["pins"][pin] = None
                elif macro and pin and keyword == "DIRECTION":
                    masters[macro]["pins"][pin] = tokens[1]
    return sites, masters


def read_def(path, wiring=False, special_layers=()):
    """Outline, rows, components, pins and nets of a DEF.

    With wiring, the routed length, patches and vias of the regular nets are summed by layer, and the
    special wires on special_layers are kept as (net, layer, width, points).
    """
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "wires": {}, "patches": {}, "vias": 0, "special": []}
    section = None
    statement = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                statement.append(stripped)
                opens_section = len(statement) == 1 and stripped.split()[0] in SECTIONS
                if not stripped.endswith(";") and not opens_section and stripped != "END DESIGN":
                    continue
                text = " ".join(statement)
                statement = []
                try:
                    section = read_header(design, text)
                except (IndexError, ValueError, LayoutError) as error:
                    raise LayoutError("%s:%d: cannot read the statement ending here (%s)" % (path, number, error))
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section in SKIPPED_SECTIONS:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            try:
                if section == "COMPONENTS":
                    read_component(design, tokens)
                elif section == "PINS":
                    read_pin(design, tokens)
                elif section == "NETS":
                    read_net(design, tokens, wiring)
                elif section == "SPECIALNETS":
                    read_special_net(design, tokens, special_layers)
            except (IndexError, ValueError, LayoutError) as error:
                raise LayoutError("%s:%d: cannot read the %s statement ending here (%s)" % (path, number, section, error))
    if section is not None:
        raise LayoutError("%s: section %s has no END" % (path, section))
    if design["units"] is None or design["die"] is None:
        raise LayoutError("%s: no UNITS or DIEAREA" % path)
    return design


def read_header(design, text):
    tokens = text.split()
    keyword = tokens[0]
    if keyword == "END" and tokens[1:2] == ["DESIGN"]:
        return None
    if keyword in SECTIONS:
        return keyword
    if keyword not in HEADER_STATEMENTS:
        raise LayoutError("unknown statement " + keyword)
    if keyword == "UNITS":
        design["units"] = int(tokens[3])
    elif keyword == "DIEAREA":
        numbers = [int(value) for value in tokens if NUMBER.match(value)]
        xs, ys = numbers[0::2], numbers[1::2]
        design["die"] = (min(xs), min(ys), max(xs), max(ys))
    elif keyword == "ROW":
        x, y = int(tokens[3]), int(tokens[4])
        columns, rows = int(tokens[7]), int(tokens[9])
        step_x, step_y = int(tokens[11]), int(tokens[12])
        design["rows"].append({"site": tokens[2], "x": x, "y": y, "columns": columns, "rows": rows,
                               "step": (step_x, step_y)})
    return None


def read_component(design, tokens):
    if tokens[0] != "-":
        raise LayoutError("no leading dash")
    entry = {"master": tokens[2], "status": None, "location": None, "orient": None}
    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
        if status in tokens:
            index = tokens.index(status)
            entry["status"] = status
            entry["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
            entry["orient"] = tokens[index + 5]
    if "UNPLACED" in tokens:
        entry["status"] = "UNPLACED"
    design["components"][unescape(tokens[1])] = entry


def read_pin(design, tokens):
    if tokens[0] != "-":
        raise LayoutError("no leading dash")
    entry = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "location": None}
    for index, token in enumerate(tokens[:-1]):
        following = tokens[index + 1]
        if token == "NET":
            entry["net"] = unescape(following)
        elif token == "DIRECTION":
            entry["direction"] = following
        elif token == "USE":
            entry["use"] = following
        elif token == "LAYER":
            entry["layers"].append(following)
        elif token in ("PLACED", "FIXED", "COVER"):
            entry["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
    design["pins"][unescape(tokens[1])] = entry


def read_connections(tokens):
    """The ( instance pin ) pairs of a net statement, and the index after them."""
    connections = []
    index = 2
    while tokens[index] == "(":
        close = tokens.index(")", index)
        if close - index != 3:
            raise LayoutError("odd connection " + " ".join(tokens[index:close + 1]))
        connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
        index = close + 1
    return connections, index


NET_KEYS_WITH_VALUE = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                       "FREQUENCY", "VOLTAGE"}


def read_net(design, tokens, wiring):
    if tokens[0] != "-":
        raise LayoutError("no leading dash")
    name = unescape(tokens[1])
    connections, index = read_connections(tokens)
    design["nets"][name] = connections
    if not wiring:
        return
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "NEW":
            index = read_route(design, tokens, index + 1, None)
        elif token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_route(design, tokens, index + 2, None)
        elif token == "+" and tokens[index + 1] in NET_KEYS_WITH_VALUE:
            index += 3
        elif token == "+" and tokens[index + 1] == "PROPERTY":
            index += 4
        else:
            raise LayoutError("unexpected %s in net %s" % (token, name))


def read_route(design, tokens, index, special):
    """One wiring element from its layer name. Regular nets add to the sums, special nets return shapes."""
    layer = tokens[index]
    index += 1
    width = None
    if NUMBER.match(tokens[index]):
        width = int(tokens[index])
        index += 1
    points = []
    while True:
        token = tokens[index]
        if token in ("NEW", ";"):
            break
        if token == "+":
            if tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            break
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise LayoutError("odd point " + " ".join(values))
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            if special is None:
                design["patches"][layer] = design["patches"].get(layer, 0) + 1
            index += 7
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif token == "VIRTUAL":
            index += 5
        elif token == "TAPER":
            index += 1
        elif re.match(r"^[A-Za-z_]", token):
            if special is None:
                design["vias"] += 1
            index += 1
            if tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise LayoutError("unexpected %s in wiring on %s" % (token, layer))
    if special is None:
        length = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))
        if length > 0:
            design["wires"][layer] = design["wires"].get(layer, 0) + length
    elif layer in special[1]:
        design["special"].append((special[0], layer, width, points))
    return index


def read_special_net(design, tokens, layers):
    if tokens[0] != "-":
        raise LayoutError("no leading dash")
    name = unescape(tokens[1])
    connections, index = read_connections(tokens)
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "NEW":
            index = read_route(design, tokens, index + 1, (name, layers))
        elif token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            skip = 3 if tokens[index + 1] == "SHIELD" else 2
            index = read_route(design, tokens, index + skip, (name, layers))
        elif token == "+" and tokens[index + 1] in NET_KEYS_WITH_VALUE:
            index += 3
        elif token == "+" and tokens[index + 1] == "PROPERTY":
            index += 4
        else:
            raise LayoutError("unexpected %s in special net %s" % (token, name))


def core_box(design, sites):
    """Bounding box of the rows, in DEF units."""
    if not design["rows"]:
        raise LayoutError("the DEF has no rows")
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise LayoutError("site %s is in no LEF" % row["site"])
        width, height = (int(round(value * units)) for value in sites[row["site"]])
        step_x, step_y = row["step"]
        x1 = row["x"] + (row["columns"] - 1) * step_x + width
        y1 = row["y"] + (row["rows"] - 1) * step_y + height
        boxes.append((row["x"], row["y"], x1, y1))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
