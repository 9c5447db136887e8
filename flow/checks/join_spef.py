# Parasitics of the nets across the tile boundary

import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT")
SCALE = {"*C_UNIT": {"PF": 1e-12, "FF": 1e-15}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}
TILE_PIN = re.compile(r"^(u_tile\d+):(.+)$")


def read_spef(path, keep):
    """Header lines, units and the D_NETs that keep() accepts, with name-map indices expanded."""
    names = {}
    header = []
    units = {}
    nets = {}
    section = "header"
    net = None

    def expand(token):
        match = re.match(r"^\*(\d+)(.*)$", token)
        return names[match.group(1)] + match.group(2) if match and match.group(1) in names else token

    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if section == "header":
                if word in UNITS:
                    units[word] = " ".join(fields[1:])
                if word == "*NAME_MAP":
                    section = "names"
                    continue
                if word in ("*PORTS", "*D_NET"):
                    section = "body"
                else:
                    header.append(line)
                    continue
            if section == "names":
                if word.startswith("*") and word[1:].isdigit() and len(fields) == 2:
                    names[word[1:]] = fields[1]
                    continue
                section = "body"
            if word == "*D_NET":
                net = {"name": expand(fields[1]), "cap": float(fields[2]), "conn": [], "cap_lines": [],
                       "res_lines": [], "part": None}
            elif net is None:
                continue
            elif word in ("*CONN", "*CAP", "*RES"):
                net["part"] = word
            elif word == "*END":
                if keep(net):
                    nets[net["name"]] = net
                net = None
            elif net["part"] == "*CONN":
                net["conn"].append([word, expand(fields[1])] + fields[2:])
            elif net["part"] == "*CAP":
                net["cap_lines"].append([expand(field) for field in fields[1:]])
            elif net["part"] == "*RES":
                net["res_lines"].append([expand(field) for field in fields[1:]])
    return header, units, nets


top_path, tile_path, out_path = sys.argv[1:4]

# Top nets that reach a tile pin, and the tile's port nets
top_header, top_units, top_nets = read_spef(
    top_path, lambda net: any(TILE_PIN.match(entry[1]) for entry in net["conn"] if entry[0] == "*I"))
_, tile_units, tile_nets = read_spef(tile_path, lambda net: any(entry[0] == "*P" for entry in net["conn"]))

# Scale the tile's values to the top's units
# OpenROAD writes estimated parasitics in ps, fF and kohm, and extracted ones in ns, pF and ohm.
def unit(units, kind):
    number, name = units.get(kind, "? ?").split()[:2]
    if name.upper() not in SCALE[kind]:
        sys.exit(f"join_spef: FAIL unknown {kind} {units.get(kind)}")
    return float(number) * SCALE[kind][name.upper()]


cap_scale = unit(tile_units, "*C_UNIT") / unit(top_units, "*C_UNIT")
res_scale = unit(tile_units, "*R_UNIT") / unit(top_units, "*R_UNIT")
if cap_scale != 1 or res_scale != 1:
    print(f"join_spef: tile values scaled by {cap_scale:g} (capacitance) and {res_scale:g} (resistance)")
tile_port_net = {}
for net in tile_nets.values():
    for entry in net["conn"]:
        if entry[0] == "*P":
            tile_port_net[entry[1]] = net
print(f"join_spef: {len(top_nets)} top nets reach a tile, the tile has {len(tile_port_net)} port nets")

# Join each tile's port segment to the top net at one internal node
# The junction replaces the tile pin on both sides, and the tile's own nodes take the instance path.
# Coupling to other nets stays as capacitance to ground on the net's own node, as OpenSTA reads it by default.
missing = []
text = list(top_header)
for name, net in sorted(top_nets.items()):
    rename = {}
    conn = []
    caps = []
    resistors = []
    total = net["cap"]
    fresh = iter(range(900000, 10000000))
    for entry in net["conn"]:
        match = TILE_PIN.match(entry[1]) if entry[0] == "*I" else None
        if match is None:
            conn.append(entry)
            continue
        tile, port = match.groups()
        segment = tile_port_net.get(port)
        if segment is None:
            missing.append(f"{tile}:{port}")
            continue
        junction = f"{name}:{next(fresh)}"
        rename[entry[1]] = junction
        local = {port: junction}
        for line in segment["cap_lines"] + segment["res_lines"]:
            for node in line[:-1]:
                if node in local:
                    continue
                if node.rpartition(":")[0] == segment["name"]:
                    local[node] = f"{name}:{next(fresh)}"
                else:
                    local[node] = f"{tile}/{node}"
        for inner in segment["conn"]:
            if inner[0] == "*I":
                conn.append(["*I", f"{tile}/{inner[1]}"] + inner[2:])
        for line in segment["cap_lines"]:
            caps.append([local[line[0]], f"{float(line[-1]) * cap_scale:g}"])
        for line in segment["res_lines"]:
            resistors.append([local[line[0]], local[line[1]], f"{float(line[-1]) * res_scale:g}"])
        total += segment["cap"] * cap_scale
    for line in net["cap_lines"]:
        caps.append([rename.get(line[0], line[0]), line[-1]])
    for line in net["res_lines"]:
        resistors.append([rename.get(line[0], line[0]), rename.get(line[1], line[1]), line[-1]])
    text.append(f"\n*D_NET {name} {total:g}\n*CONN\n")
    text.extend(" ".join(entry) + "\n" for entry in conn)
    text.append("*CAP\n")
    text.extend(f"{index} {node} {value}\n" for index, (node, value) in enumerate(caps, 1))
    text.append("*RES\n")
    text.extend(f"{index} {a} {b} {value}\n" for index, (a, b, value) in enumerate(resistors, 1))
    text.append("*END\n")

# Write nothing when a tile pin has no port net, so that flat timing stops on the missing file
if missing:
    sys.exit(f"join_spef: FAIL {len(missing)} tile pins have no port net in {tile_path}, for example {missing[:3]}")
with open(out_path, "w") as out:
    out.writelines(text)
print(f"join_spef: wrote {len(top_nets)} joined nets to {out_path}")
