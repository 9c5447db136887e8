# Cell models from Liberty
import gzip
import itertools
import json
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
GROUP = re.compile(r"^\s*(ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*)$")


def read_liberty(path):
    """Collect pins, functions, and the flop, latch and state table groups of every cell."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = pin = group = None
    cell_depth = depth = 0
    table = None
    with opener(path, "rt") as text:
        for line in text:
            if table is not None:
                table += line
                if ";" in line:
                    cell["statetable"], table = table, None
                depth += line.count("{") - line.count("}")
                continue
            match = CELL.match(line)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), {"pins": {}, "groups": {}})
                cell_depth = depth
            elif cell is not None and depth == cell_depth + 1:
                pin = group = None
                match = PIN.match(line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {})
                match = GROUP.match(line)
                if match:
                    group = cell["groups"].setdefault(match.group(1), {"names": match.group(2)})
                match = ATTRIBUTE.match(line)
                if match:
                    cell[match.group(1)] = match.group(2).strip()
            elif cell is not None and depth == cell_depth + 2:
                match = ATTRIBUTE.match(line)
                if match and pin is not None:
                    pin[match.group(1)] = match.group(2).strip()
                elif match and group is not None:
                    group[match.group(1)] = match.group(2).strip()
                if re.match(r"^\s*table\s*:", line):
                    table = line
                    if ";" in line:
                        cell["statetable"], table = table, None
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def verilog_expression(expression):
    """Translate a Liberty function of ! * + and parentheses into Verilog."""
    if re.search(r"[^\w\s!*+()]", expression):
        raise SystemExit(f"scan_models: no translation for the function {expression}")
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def evaluate(expression, values):
    """Evaluate a Liberty function for the given pin values."""
    text = verilog_expression(expression).replace("1'b", "").replace("~", " not ").replace("&", " and ")
    return bool(eval(text.replace("|", " or "), {"__builtins__": {}}, dict(values)))


def classify(name, cell):
    """Name the cell's role in a chain, with the scan path's polarity for scan flops."""
    pins = cell["pins"]
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
    entry = {"inputs": inputs, "outputs": outputs, "kind": "logic"}

    if "clock_gating_integrated_cell" in cell:
        roles = {}
        for pin, attributes in pins.items():
            for role in ("clock", "enable", "test", "out"):
                if attributes.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        entry.update(kind="clock_gate", **roles)
        return entry

    if "ff" in cell["groups"]:
        ff = cell["groups"]["ff"]
        state = ff["names"].split(",")[0].strip()
        entry.update(kind="flop", clock=ff["clocked_on"])
        if {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
            output = outputs[0]
            if pins[output].get("function") != state:
                raise SystemExit(f"scan_models: {name} output {output} is not the flop state")
            stored = {}
            for scan_in, data in itertools.product((0, 1), repeat=2):
                value = evaluate(ff["next_state"], {"D": data, "SE": 1, "SI": scan_in})
                if stored.setdefault(scan_in, value) != value:
                    raise SystemExit(f"scan_models: {name} depends on D while SE is high")
            if stored[0] == stored[1]:
                raise SystemExit(f"scan_models: {name} does not load SI when SE is high")
            entry.update(kind="scan_flop", scan_in="SI", scan_enable="SE", clock_pin="CLK", output=output,
                         invert=stored[0] == 1)
        return entry
    if "latch" in cell["groups"] or "statetable" in cell:
        entry["kind"] = "latch"
        return entry

    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]].get("function", "")
        levels = (evaluate(function, {inputs[0]: 0}), evaluate(function, {inputs[0]: 1}))
        entry["kind"] = {(False, True): "buffer", (True, False): "inverter"}.get(levels, "logic")
    if not inputs and len(outputs) == 1:
        entry["kind"] = "tie"
    return entry


def combinational_model(name, cell, entry):
    lines = [f"module {name} ({', '.join(entry['inputs'] + entry['outputs'])});"]
    if entry["inputs"]:
        lines.append(f"  input {', '.join(entry['inputs'])};")
    lines.append(f"  output {', '.join(entry['outputs'])};")
    for output in entry["outputs"]:
        function = cell["pins"][output].get("function")
        if not function:
            raise SystemExit(f"scan_models: {name} output {output} has no function")
        lines.append(f"  assign {output} = {verilog_expression(function)};")
    return "\n".join(lines) + "\nendmodule\n"


def flop_model(name, cell, entry):
    ff = cell["groups"]["ff"]
    state, complement = [part.strip() for part in ff["names"].split(",")]
    if "clear" in ff or "preset" in ff:
        raise SystemExit(f"scan_models: {name} has an asynchronous clear or preset, which has no model here")
    clock = ff["clocked_on"]
    edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
    lines = [f"module {name} ({', '.join(entry['inputs'] + entry['outputs'])});",
             f"  input {', '.join(entry['inputs'])};",
             f"  output {', '.join(entry['outputs'])};",
             f"  reg {state};",
             f"  wire {complement} = ~{state};",
             "",
             f"  always @({edge})",
             f"    {state} <= {verilog_expression(ff['next_state'])};",
             ""]
    for output in entry["outputs"]:
        lines.append(f"  assign {output} = {verilog_expression(cell['pins'][output]['function'])};")
    return "\n".join(lines) + "\nendmodule\n"


def clock_gate_model(name, cell, entry):
    """Write a positive-edge clock gate whose latch passes enable or test enable while the clock is low."""
    rows = re.findall(r"([LH-])\s+([LH-])\s+([LH-])\s*:\s*-\s*:\s*([LHN])", cell.get("statetable", ""))
    expected = {("L", e, t): ("H" if "H" in (e, t) else "L") for e in "LH" for t in "LH"}
    if {(c, e, t): q for c, e, t, q in rows if c == "L"} != expected or ("H", "-", "-", "N") not in rows:
        raise SystemExit(f"scan_models: the state table of {name} is not a latch of enable or test enable")
    clock, enable, test, out = entry["clock"], entry["enable"], entry["test"], entry["out"]
    return (f"module {name} ({clock}, {enable}, {test}, {out});\n"
            f"  input {clock}, {enable}, {test};\n"
            f"  output {out};\n"
            f"  reg enable_latch;\n\n"
            f"  always @(*)\n"
            f"    if (!{clock}) enable_latch = {enable} | {test};\n\n"
            f"  assign {out} = {clock} & enable_latch;\n"
            f"endmodule\n")


def copy_netlists(pairs):
    """Copy each netlist without its taps and fillers, counting the kit cells that remain."""
    used = {}
    dropped = 0
    for pair in pairs:
        source, copy = pair.split(":")
        with open(source) as text, open(copy, "w") as output:
            for line in text:
                match = INSTANCE.match(line)
                if match and re.match(r"\s*\)\s*;", match.group(3)):
                    dropped += 1
                    continue
                if match:
                    used[match.group(1)] = used.get(match.group(1), 0) + 1
                output.write(line)
    return used, dropped


def main():
    if "--" not in sys.argv or len(sys.argv) < 5:
        raise SystemExit("usage: scan_models.py MODELS.v CLASSES.json NETLIST:COPY... -- LIBERTY...")
    split = sys.argv.index("--")
    models_path, classes_path = sys.argv[1], sys.argv[2]
    pairs, libraries = sys.argv[3:split], sys.argv[split + 1:]

    # Drop the unconnected physical cells, which carry no function
    used, dropped = copy_netlists(pairs)
    print(f"scan_models: {len(used)} kit cell types, {sum(used.values())} instances in {len(pairs)} netlists, "
          f"{dropped} unconnected cells left out")

    cells = {}
    for path in libraries:
        found = read_liberty(path)
        if not found:
            raise SystemExit(f"scan_models: no cells in {path}")
        cells.update(found)

    # Model every used cell, and fail on one that Liberty does not describe
    classes = {}
    models = []
    for name in sorted(used):
        if name not in cells:
            raise SystemExit(f"scan_models: {name} is used but no Liberty file has it")
        cell = cells[name]
        entry = classify(name, cell)
        classes[name] = entry
        if entry["kind"] == "clock_gate":
            models.append(clock_gate_model(name, cell, entry))
        elif entry["kind"] in ("flop", "scan_flop"):
            models.append(flop_model(name, cell, entry))
        elif entry["kind"] == "latch":
            raise SystemExit(f"scan_models: {name} is a latch, which has no model here")
        else:
            models.append(combinational_model(name, cell, entry))

    with open(models_path, "w") as output:
        output.write("// Kit cells, written from their Liberty functions\n\n" + "\n".join(models))
    with open(classes_path, "w") as output:
        json.dump(classes, output, indent=1, sort_keys=True)

    kinds = {}
    for name, entry in classes.items():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + used[name]
    print("scan_models: instances by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


main()
