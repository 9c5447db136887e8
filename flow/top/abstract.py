# Top abstract view and the check of a level's views
import os
import re
import sys

import odb
import openroad

TOP_LAYER = "M9"
CORNERS = ("SS", "TT", "FF")


def fail(message, step="views"):
    print(f"{step}: FAIL {message}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    # The design holds no reference to its technology, which Python would free on return.
    return tech, design, design.getBlock()


def write_abstract(source, output):
    tech, design, block = read_block(source)
    print(f"abstract: reading {source}")

    # Write OpenROAD's abstract with pins and supply pins
    raw = output + ".raw"
    design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")
    text = open(raw).read()
    os.remove(raw)

    # Drop the outline layer
    # The top's floorplan adds OVERLAP to its database to draw the tiles' L, but the kit's technology LEF has
    # no such layer, so a chip reading the view with that LEF would stop there. The block is a rectangle,
    # which SIZE already gives.
    text, count = re.subn(r"    LAYER OVERLAP ;\n(?:     RECT .*\n)+", "", text)
    if count > 1:
        fail(f"found {count} OVERLAP obstructions in OpenROAD's abstract", "abstract")

    # Check the supply pins
    for net in ("VDD", "VSS"):
        pin = re.search(rf"  PIN {net}\n(.*?)  END {net}\n", text, flags=re.S)
        if pin is None or f"LAYER {TOP_LAYER} ;" not in pin.group(1):
            fail(f"{net} has no pin on {TOP_LAYER}", "abstract")
        print(f"abstract: {net} has {pin.group(1).count('PORT')} pads on {TOP_LAYER}")

    with open(output, "w") as lef:
        lef.write(text)
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    pins = len(re.findall(r"^  PIN ", text, flags=re.M))
    print(f"abstract: wrote {output} with {pins} pins, box {die.dx() / dbu:g} x {die.dy() / dbu:g} um")


# ---------------------------------------------------------------- readers

NAME = r"[A-Za-z_][\w$]*"
DECLARATION = re.compile(rf"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?({NAME}(?:\s*,\s*{NAME})*)\s*;")


def read_netlist(path, module):
    """Port bits of the module and their directions."""
    text = open(path).read()
    header = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);", text, flags=re.M | re.S)
    if header is None:
        fail(f"{path} has no module {module}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    end = text.find("\nendmodule", header.end())
    if end < 0:
        fail(f"{path} has no end of module {module}")
    first_line = text.count("\n", 0, header.end()) + 1
    ports = {}
    declared = set()
    for number, line in enumerate(text[header.end():end].splitlines(), first_line):
        if not re.match(r"\s*(input|output|inout)\b", line):
            continue
        match = DECLARATION.fullmatch(line.strip())
        if match is None:
            fail(f"{path}:{number}: unparsed port declaration: {line.strip()}")
        direction, msb, lsb, group = match.groups()
        for name in (name.strip() for name in group.split(",")):
            declared.add(name)
            if msb is None:
                ports[name] = direction
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                for index in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{index}]"] = direction
    if set(names) != declared:
        fail(f"{path}: ports without a declaration or declarations without a port: "
             f"{sorted(set(names) ^ declared)[:5]}")
    return ports


def read_lef(path, dbu):
    """The one macro of a LEF: name, size, pins and obstructions, in database units."""
    macro = None
    size = None
    pins = {}
    obstruction = {}
    section = None
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        where = f"{path}:{number}"
        if section == "port" or section == "obs":
            if key == "LAYER":
                layer = words[1]
                continue
            if key == "RECT" and layer is not None and len(words) == 6:
                box = tuple(round(float(value) * dbu) for value in words[1:5])
                if section == "port":
                    pin["shapes"].append((layer, box))
                else:
                    obstruction.setdefault(layer, []).append(box)
                continue
            if key == "END" and len(words) == 1:
                section = "pin" if section == "port" else "macro"
                layer = None
                continue
        elif section == "pin":
            if key in ("DIRECTION", "USE", "SHAPE"):
                pin[key] = words[1]
                continue
            if key == "PORT":
                section = "port"
                pin["ports"] += 1
                continue
            if key == "END" and words[1:] == [pin["name"]]:
                section = "macro"
                continue
        elif section == "macro":
            if key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if key == "SIZE" and len(words) == 5 and words[2] == "BY":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                continue
            if key == "PIN" and len(words) == 2:
                pin = pins.setdefault(words[1], {"name": words[1], "shapes": [], "ports": 0})
                section = "pin"
                continue
            if key == "OBS":
                section = "obs"
                continue
            if key == "END" and words[1:] == [macro]:
                section = "done"
                continue
        else:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or line.strip() in (
                    "END UNITS", "END LIBRARY"):
                continue
            if key == "MACRO" and section is None and len(words) == 2:
                macro = words[1]
                section = "macro"
                continue
        fail(f"{where}: unparsed line: {line.strip()}")
    if section != "done" or size is None:
        fail(f"{path}: no complete macro with a SIZE")
    return macro, size, pins, obstruction


LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s{}();:,"\\]+|[{}();:,]', flags=re.S)


def read_liberty(path):
    """Liberty groups as (kind, arguments, attributes, children)."""
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            fail(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed text {text[position:position + 20]!r}")
        token = match.group()
        if not (token.isspace() or token == "\\\n" or token.startswith("/*")):
            tokens.append((token, position))
        position = match.end()

    def expect(index, token):
        if index >= len(tokens) or tokens[index][0] != token:
            found = tokens[index] if index < len(tokens) else ("end of file", len(text))
            fail(f"{path}:{text.count(chr(10), 0, found[1]) + 1}: expected {token!r}, found {found[0]!r}")
        return index + 1

    def group(index):
        kind = tokens[index][0]
        index = expect(index + 1, "(")
        arguments = []
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] != ",":
                arguments.append(tokens[index][0].strip('"'))
            index += 1
        index = expect(index, ")")
        if index < len(tokens) and tokens[index][0] == ";":
            return (kind, arguments, {}, []), index + 1
        index = expect(index, "{")
        attributes = {}
        children = []
        while index < len(tokens) and tokens[index][0] != "}":
            if index + 1 < len(tokens) and tokens[index + 1][0] == ":":
                name = tokens[index][0]
                index += 2
                value = []
                while index < len(tokens) and tokens[index][0] != ";":
                    value.append(tokens[index][0].strip('"'))
                    index += 1
                attributes[name] = " ".join(value)
                index = expect(index, ";")
            else:
                child, index = group(index)
                children.append(child)
        return (kind, arguments, attributes, children), expect(index, "}")

    library, index = group(0)
    if index != len(tokens) or library[0] != "library":
        fail(f"{path}: not one library group")
    return library


def die_polygon(block):
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def inside(polygon, x, y):
    crossings = False
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings = not crossings
    return crossings


def uncovered_area(polygon, boxes):
    """Area of the polygon that no box covers, from the grid of all their edges."""
    xs = sorted({x for x, _ in polygon} | {box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({y for _, y in polygon} | {box[1] for box in boxes} | {box[3] for box in boxes})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if inside(polygon, x, y) and not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def on_edge(polygon, box):
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if x1 == x2 and x1 in (box[0], box[2]) and min(y1, y2) <= box[1] and box[3] <= max(y1, y2):
            return True
        if y1 == y2 and y1 in (box[1], box[3]) and min(x1, x2) <= box[0] and box[2] <= max(x1, x2):
            return True
    return False


# ---------------------------------------------------------------- checks

def check_lef(path, block, ports):
    dbu = block.getDbUnitsPerMicron()
    name = block.getName()
    macro, size, pins, obstruction = read_lef(path, dbu)
    if macro != name:
        fail(f"{path} holds macro {macro}, not {name}")

    # Size against the die
    die = block.getDieArea()
    if size != (die.dx(), die.dy()) or (die.xMin(), die.yMin()) != (0, 0):
        fail(f"{path} SIZE {size[0] / dbu:g} x {size[1] / dbu:g} um, the die {die.dx() / dbu:g} x {die.dy() / dbu:g} um "
             f"from ({die.xMin() / dbu:g}, {die.yMin() / dbu:g})")
    print(f"views: {os.path.basename(path)} SIZE {size[0] / dbu:g} x {size[1] / dbu:g} um equals the die")

    # A pin for every port, in its direction and on the die's edge
    polygon = die_polygon(block)
    missing = sorted(set(ports) - set(pins))
    if missing:
        fail(f"{path} has no PIN for {len(missing)} ports, for example {missing[:5]}")
    layers = {}
    for port, direction in ports.items():
        pin = pins[port]
        if pin.get("DIRECTION", "").lower() != direction:
            fail(f"{path} PIN {port} is {pin.get('DIRECTION')}, the netlist's port is {direction}")
        if not any(on_edge(polygon, box) for _, box in pin["shapes"]):
            fail(f"{path} PIN {port} has no shape on the die's edge")
        for layer in {layer for layer, _ in pin["shapes"]}:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"views: {len(ports)} ports of the netlist have a PIN on the die's edge, "
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))

    # Supply pins on the top obstructed layer
    others = sorted(set(pins) - set(ports))
    supplies = {pin: pins[pin] for pin in others if pins[pin].get("USE") in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"] or len(others) != 2:
        fail(f"{path} PINs beyond the netlist's ports are {others[:5]}, not the supplies VDD and VSS")
    tech = block.getTech()
    routing = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    top_level = max((routing[layer] for layer in obstruction if layer in routing), default=0)
    for supply, pin in supplies.items():
        supply_layers = {layer for layer, _ in pin["shapes"]}
        if len(supply_layers) != 1 or routing.get(next(iter(supply_layers))) != top_level:
            fail(f"{path} {supply} lies on {sorted(supply_layers)}, not on the top obstructed layer alone")
        print(f"views: {supply} {pin.get('USE')} on {next(iter(supply_layers))}, {pin['ports']} PORT, "
              f"{len(pin['shapes'])} RECT")

    # Obstruction over the whole die on every routing layer up to the supplies
    for layer, level in sorted(routing.items(), key=lambda item: item[1]):
        if 1 <= level <= top_level:
            area = uncovered_area(polygon, obstruction.get(layer, []))
            if area:
                fail(f"{path} OBS leaves {area / dbu / dbu:.3f} um2 of the die open on {layer}")
    print(f"views: OBS covers the die on every routing layer to level {top_level}, "
          f"{len(obstruction)} layers in all")


def check_liberty(paths, name, ports):
    samples = {}
    for path in paths:
        library = read_liberty(path)
        corner = library[1][0].rsplit("_", 1)[-1] if library[1] else ""
        if corner not in CORNERS or corner in samples:
            fail(f"{path}: library {library[1]} names no corner of {CORNERS} or repeats one")
        cells = [child for child in library[3] if child[0] == "cell"]
        if [cell[1] for cell in cells] != [[name]]:
            fail(f"{path} holds cells {[cell[1] for cell in cells]}, not {name} alone")
        pins = {}
        for child in cells[0][3]:
            if child[0] == "pin":
                pins[child[1][0]] = child
            elif child[0] == "bus":
                pins.update({pin[1][0]: pin for pin in child[3] if pin[0] == "pin"})

        # A pin for every port, in its direction
        for port, direction in ports.items():
            if port not in pins:
                fail(f"{path} cell {name} has no pin {port}")
            if pins[port][2].get("direction") != direction:
                fail(f"{path} pin {port} is {pins[port][2].get('direction')}, the netlist's port is {direction}")

        # Count the arcs by kind
        kinds = {}
        sample = None
        for pin_name in sorted(pins):
            for timing in (group for group in pins[pin_name][3] if group[0] == "timing"):
                kind = timing[2].get("timing_type", "combinational")
                kinds[kind] = kinds.get(kind, 0) + 1
                if sample is None and kind == "rising_edge" and timing[2].get("related_pin") == "clk":
                    tables = [group for group in timing[3] if group[0] == "cell_rise"]
                    values = [value for table in tables for value in table[3] if value[0] == "values"]
                    if not values:
                        fail(f"{path} pin {pin_name} has a clock-to-output arc without a cell_rise table")
                    sample = (pin_name, float(values[0][1][0].replace(",", " ").split()[0]))
        if not kinds:
            fail(f"{path} cell {name} has no arcs")
        if sample is None:
            fail(f"{path} cell {name} has no clock-to-output arc from clk")
        samples[corner] = sample
        print(f"views: {os.path.basename(path)} {library[1][0]}, cell {name} with {len(pins)} pins, "
              f"{sum(kinds.values())} arcs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Clock-to-output ordered by corner
    # A view written with the slow corner loaded beside its own carries the slow clock-to-output, which this
    # ordering catches.
    order = [corner for corner in CORNERS if corner in samples]
    names = {samples[corner][0] for corner in order}
    if len(names) != 1:
        fail(f"the first clock-to-output arc differs between corners: {sorted(names)}")
    values = [samples[corner][1] for corner in order]
    print(f"views: clk -> {names.pop()} rise at the least load, " +
          ", ".join(f"{corner} {value:.1f} ps" for corner, value in zip(order, values)))
    if any(slow <= fast for slow, fast in zip(values, values[1:])):
        fail("the clock-to-output does not fall from SS to TT to FF")


def check_views(source, netlist, lef, libraries):
    for path in [netlist, lef] + libraries:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    tech, design, block = read_block(source)
    name = block.getName()
    print(f"views: checking {name} against {source}")
    ports = read_netlist(netlist, name)
    print(f"views: {os.path.basename(netlist)} has {len(ports)} port bits")
    check_lef(lef, block, ports)
    check_liberty(libraries, name, ports)
    print(f"views: PASS {name}")


if sys.argv[1:2] == ["write"] and len(sys.argv) == 4:
    write_abstract(*sys.argv[2:4])
elif sys.argv[1:2] == ["check"] and len(sys.argv) >= 6:
    check_views(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
else:
    fail(f"abstract.py write DB LEF | check DB NETLIST LEF LIBERTY..., not {sys.argv[1:]}")
