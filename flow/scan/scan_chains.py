# Scan chains traced through the netlists
import json
import re
import sys
from collections import defaultdict

TOP = "eec_top"
TILE = "eec_tile"
TILES = 8
TILE_CHAINS = 16
TOP_CHAINS = 13
CHAIN_LIMIT = 320
PASS_THROUGH = {"buffer": 0, "inverter": 1}


def reference(name):
    """Write an instance name as a Verilog identifier, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Module:
    """Drivers and loads of every net bit of one netlist module."""

    def __init__(self, name, modules, classes):
        self.name = name
        data = modules[name]
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.classes = classes
        self.driver = {}
        self.loads = defaultdict(list)
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, str):
                    continue
                if entry["direction"] == "input":
                    self.driver[bit] = ("port", port, index)
                else:
                    self.loads[bit].append(("port", port, index))
        for cell, entry in self.cells.items():
            directions = self.directions(entry["type"], modules)
            for pin, bits in entry["connections"].items():
                if pin not in directions:
                    raise SystemExit(f"scan_chains: {name}/{cell} ({entry['type']}) has no pin {pin}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (cell, pin, index)
                    else:
                        self.loads[bit].append((cell, pin, index))

    def directions(self, cell_type, modules):
        if cell_type in self.classes:
            entry = self.classes[cell_type]
            return {**{pin: "input" for pin in entry["inputs"]}, **{pin: "output" for pin in entry["outputs"]}}
        if cell_type in modules:
            return {port: entry["direction"] for port, entry in modules[cell_type]["ports"].items()}
        raise SystemExit(f"scan_chains: {self.name} uses {cell_type}, which is neither a kit cell nor a module")

    def kind(self, cell):
        cell_type = self.cells[cell]["type"]
        return self.classes[cell_type]["kind"] if cell_type in self.classes else cell_type

    def pin_bit(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]

    def scan_targets(self, bit):
        """Follow a net through buffers and inverters to every scan input, tile scan input or scan output."""
        found = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            bit, inversion = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell, pin, index in self.loads[bit]:
                if cell == "port":
                    if pin == "scan_out":
                        found.append((("port", index), inversion))
                    continue
                kind = self.kind(cell)
                if kind == "scan_flop" and pin == self.classes[self.cells[cell]["type"]]["scan_in"]:
                    found.append((("flop", cell), inversion))
                elif kind == TILE and pin == "scan_in":
                    found.append((("tile", cell, index), inversion))
                elif kind in PASS_THROUGH:
                    output = self.classes[self.cells[cell]["type"]]["outputs"][0]
                    stack.append((self.pin_bit(cell, output), inversion ^ PASS_THROUGH[kind]))
        return found

    def clock_source(self, bit, depth=0):
        """Walk a clock back through buffers, inverters, clock gates and selects to its port."""
        gates = []
        inversion = 0
        for _ in range(1000):
            if isinstance(bit, str):
                return gates, f"constant {bit}", inversion
            driver = self.driver.get(bit)
            if driver is None:
                return gates, "no driver", inversion
            cell, pin, index = driver
            if cell == "port":
                return gates, pin, inversion
            kind = self.kind(cell)
            entry = self.classes.get(self.cells[cell]["type"], {})
            if kind in PASS_THROUGH:
                inversion ^= PASS_THROUGH[kind]
                bit = self.pin_bit(cell, entry["inputs"][0])
            elif kind == "clock_gate":
                gates.append(cell)
                bit = self.pin_bit(cell, entry["clock"])
            elif kind == "logic" and depth < 4:
                # Take the one input of a clock select that leads back to clk
                paths = [self.clock_source(self.pin_bit(cell, pin), depth + 1) for pin in entry["inputs"]]
                paths = [path for path in paths if path[1] == "clk"]
                if len(paths) != 1:
                    return gates, f"{cell} ({self.cells[cell]['type']})", inversion
                return gates + paths[0][0], "clk", inversion ^ paths[0][2]
            else:
                return gates, f"{cell} ({self.cells[cell]['type']})", inversion
        return gates, "a loop", inversion


def trace(module, start, errors, label):
    """Follow one chain from a start bit, returning its flops, inversion, tile hops and end port index."""
    flops = []
    hops = []
    inversion = 0
    bit = start
    visited = set()
    while True:
        targets = module.scan_targets(bit)
        if not targets:
            errors.append(f"{label}: stops after {len(flops)} flops, reaching no scan input or scan_out")
            return flops, inversion, hops, None
        if len(targets) > 1:
            names = ", ".join(str(target[0][-1]) for target in targets[:4])
            errors.append(f"{label}: forks after {len(flops)} flops into {len(targets)} scan loads ({names})")
            return flops, inversion, hops, None
        (target, path_inversion), = targets
        inversion ^= path_inversion
        if target[0] == "port":
            return flops, inversion, hops, target[1]
        if target[0] == "tile":
            hops.append((target[1], target[2]))
            return flops, inversion, hops, None
        cell = target[1]
        if cell in visited:
            errors.append(f"{label}: the chain loops back to {cell}")
            return flops, inversion, hops, None
        visited.add(cell)
        flops.append(cell)
        entry = module.classes[module.cells[cell]["type"]]
        inversion ^= int(entry["invert"])
        bit = module.pin_bit(cell, entry["output"])


def tile_chains(tile, errors):
    chains = []
    for index in range(TILE_CHAINS):
        label = f"{TILE} chain {index}"
        flops, inversion, hops, end = trace(tile, tile.port_bit("scan_in", index), errors, label)
        if hops:
            errors.append(f"{label}: reaches a tile inside the tile")
        if end is not None and end != index:
            errors.append(f"{label}: ends at scan_out[{end}]")
        chains.append({"flops": flops, "invert": inversion, "end": end})
    return chains


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: scan_chains.py NETLIST.json CLASSES.json CHAINS.txt PROBES.svh")
    netlist_path, classes_path, table_path, probes_path = sys.argv[1:]
    with open(netlist_path) as source:
        modules = json.load(source)["modules"]
    with open(classes_path) as source:
        classes = json.load(source)
    for name in (TOP, TILE):
        if name not in modules:
            raise SystemExit(f"scan_chains: the netlists hold no module {name}")
    errors = []

    # Trace the tile's own chains once
    tile = Module(TILE, modules, classes)
    inner = tile_chains(tile, errors)
    tile_flops = [cell for cell in tile.cells if tile.kind(cell) == "scan_flop"]
    on_chains = sum(len(chain["flops"]) for chain in inner)
    print(f"scan_chains: {TILE} has {len(tile_flops)} scan flops, {on_chains} on its {TILE_CHAINS} chains")
    if on_chains != len(tile_flops):
        errors.append(f"{TILE}: {len(tile_flops) - on_chains} scan flops are on no chain")

    # Trace every chain of the top, through the tiles
    top = Module(TOP, modules, classes)
    instances = {cell: entry for cell, entry in top.cells.items() if entry["type"] == TILE}
    if len(instances) != TILES:
        errors.append(f"{TOP}: {len(instances)} instances of {TILE}, not {TILES}")
    chains = []
    for index in range(TILES * TILE_CHAINS + TOP_CHAINS):
        label = f"chain {index}"
        tile_index = index // TILE_CHAINS if index < TILES * TILE_CHAINS else None
        flops, inversion, hops, end = trace(top, top.port_bit("scan_in", index), errors, label)
        chain = {"index": index, "tile": tile_index, "phase": tile_index or 0, "length": len(flops),
                 "invert": inversion, "first": None, "last": None}
        if flops:
            chain["first"], chain["last"] = f"dut.{reference(flops[0])}", f"dut.{reference(flops[-1])}"
        if tile_index is None:
            if hops:
                errors.append(f"{label}: a chain of the top's own enters {hops[0][0]}")
            elif end is not None and end != index:
                errors.append(f"{label}: ends at scan_out[{end}]")
            chains.append(chain)
            continue

        # Continue through the tile and back out to the top's port
        if flops or len(hops) != 1:
            errors.append(f"{label}: reaches {len(flops)} flops of the top before any tile")
            chains.append(chain)
            continue
        instance, pin_index = hops[0]
        if instance != f"u_tile{tile_index}" or pin_index != index % TILE_CHAINS:
            errors.append(f"{label}: enters {instance}/scan_in[{pin_index}]")
        own = inner[pin_index]
        if own["end"] is None:
            chains.append(chain)
            continue
        exit_bit = top.pin_bit(instance, "scan_out", own["end"])
        outside, out_inversion, more_hops, end = trace(top, exit_bit, errors, f"{label} after {instance}")
        if outside or more_hops:
            errors.append(f"{label}: passes {len(outside)} flops of the top after {instance}")
        if end is not None and end != index:
            errors.append(f"{label}: ends at scan_out[{end}]")
        prefix = f"dut.{reference(instance)}."
        chain.update(length=len(own["flops"]), invert=inversion ^ own["invert"] ^ out_inversion)
        if own["flops"]:
            chain["first"] = prefix + reference(own["flops"][0])
            chain["last"] = prefix + reference(own["flops"][-1])
        chains.append(chain)

    top_flops = [cell for cell in top.cells if top.kind(cell) == "scan_flop"]
    top_on_chains = sum(chain["length"] for chain in chains if chain["tile"] is None)
    print(f"scan_chains: {TOP} has {len(top_flops)} scan flops of its own, {top_on_chains} on its {TOP_CHAINS} chains")
    if top_on_chains != len(top_flops):
        errors.append(f"{TOP}: {len(top_flops) - top_on_chains} scan flops of its own are on no chain")

    # Find the gate that clocks each tile and the top's own flops
    gates = {}
    for tile_index in range(TILES):
        instance = f"u_tile{tile_index}"
        if instance not in instances:
            continue
        path, source, inversion = top.clock_source(top.pin_bit(instance, "clk"))
        if source != "clk" or not path or inversion:
            errors.append(f"{instance}/clk: comes from {source} through {len(path)} gates, inversion {inversion}")
            continue
        gates[f"tile {tile_index}"] = path[-1]
    roots = set()
    for cell in top_flops:
        path, source, inversion = top.clock_source(top.pin_bit(cell, classes[top.cells[cell]["type"]]["clock_pin"]))
        if source != "clk" or not path or inversion:
            errors.append(f"{cell}/CLK: comes from {source} through {len(path)} gates, inversion {inversion}")
            continue
        roots.add(path[-1])
    if len(roots) == 1:
        gates["top"] = roots.pop()
    elif roots:
        errors.append(f"{TOP}: its own flops hang on {len(roots)} different stagger gates")
    for owner, gate in gates.items():
        print(f"scan_chains: {owner} is clocked through {gate}")
    if len(set(gates.values())) != len(gates):
        errors.append("two owners share one stagger gate")

    for chain in chains:
        owner = "top" if chain["tile"] is None else f"tile {chain['tile']}"
        print(f"scan_chains: chain {chain['index']:3d}  {owner:6s}  {chain['length']:3d} flops  "
              f"inversion {chain['invert']}")
    longest = max(chain["length"] for chain in chains)
    print(f"scan_chains: longest chain {longest} flops")
    if longest > CHAIN_LIMIT:
        errors.append(f"the longest chain has {longest} flops, over the limit of {CHAIN_LIMIT}")
    if any(chain["length"] == 0 for chain in chains):
        errors.append(f"{sum(chain['length'] == 0 for chain in chains)} chains hold no flop")

    if errors:
        for error in errors[:40]:
            print(f"scan_chains: ERROR {error}")
        print(f"scan_chains: FAIL with {len(errors)} errors")
        sys.exit(1)

    # Write the chain table and the clock probes for the testbench
    with open(table_path, "w") as table:
        for chain in chains:
            table.write(f"{chain['index']} {chain['phase']} {chain['length']} {chain['invert']}\n")
    probes = [(f"dut.u_tile{index}.clk", index, 1, f"u_tile{index}/clk") for index in range(TILES)]
    probes.append((f"dut.{reference(gates['top'])}.GCLK", 0, 1, f"{gates['top']}/GCLK"))
    for chain in chains:
        for end in ("first", "last"):
            probes.append((chain[end] + ".CLK", chain["phase"], 0, f"chain {chain['index']} {end} flop"))
    lines = ["// Chain table and clock probes, traced from the netlists", "",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {longest};",
             f"localparam int PROBES = {len(probes)};",
             f"localparam string CHAIN_TABLE = \"{table_path}\";",
             "", "wire [PROBES-1:0] probe_clock;", "int probe_phase [PROBES];",
             "bit probe_every_capture [PROBES];", "string probe_name [PROBES];", ""]
    for index, (path, _, _, _) in enumerate(probes):
        lines.append(f"assign probe_clock[{index}] = {path};")
    lines += ["", "initial begin"]
    for index, (_, phase, every, name) in enumerate(probes):
        lines.append(f"  probe_phase[{index}] = {phase}; probe_every_capture[{index}] = {every}; "
                     f"probe_name[{index}] = \"{name}\";")
    lines.append("end")
    with open(probes_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"scan_chains: {len(chains)} chains and {len(probes)} clock probes written")


main()
