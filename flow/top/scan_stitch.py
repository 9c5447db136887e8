# Top scan chains
import os
import re

import odb
import openroad

build = os.environ["TOP_BUILD"]
source = os.path.join(build, "4_1_global_place.odb")
output = os.path.join(build, "4_2_scan.odb")
report_path = os.path.join(build, "reports", "scan_chains.txt")

CHAIN_LIMIT = 320
FIRST_CHAIN = 128
CHAINS = 13
BAND = 4.0
SCAN_FLOP = re.compile(r"SDFH")
SYNC_FIRST_STAGE = re.compile(r"_sync/meta")

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Find the top's chain ports
scan_in = [block.findBTerm(f"scan_in[{FIRST_CHAIN + index}]") for index in range(CHAINS)]
scan_out = [block.findBTerm(f"scan_out[{FIRST_CHAIN + index}]") for index in range(CHAINS)]
if None in scan_in or None in scan_out:
    raise SystemExit(f"scan_stitch: scan_in and scan_out [{FIRST_CHAIN}+:{CHAINS}] are not all ports of the top")

# Check the tiles' chains, which the RTL wires port to port
tile_chains = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    tile = int(re.search(r"(\d+)$", inst.getName()).group(1))
    for index in range(16):
        for pin, port in ((f"scan_in[{index}]", f"scan_in[{16 * tile + index}]"),
                          (f"scan_out[{index}]", f"scan_out[{16 * tile + index}]")):
            net = inst.findITerm(pin).getNet()
            if net is None or [bterm.getName() for bterm in net.getBTerms()] != [port]:
                raise SystemExit(f"scan_stitch: {inst.getName()}/{pin} does not reach the port {port}")
            tile_chains += pin.startswith("scan_in")
print(f"scan_stitch: {tile_chains} tile chains reach their own ports")

# Collect the scan flops and check that each shifts on the top's gated clock
top_clock = block.findInst("u_top_clock_gate/u_icg").findITerm("GCLK").getNet()


def clock_root(inst):
    """Return how the flop's clock reaches the top's gate: 'clk', 'mux' through the APB clock mux, or None."""
    net = inst.findITerm("CLK").getNet()
    through = "clk"
    for _ in range(8):
        if net == top_clock:
            return through
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif master.startswith("AO22"):
            net = driver.findITerm("B1").getNet()
            through = "mux"
        else:
            return None
    return None


flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
roots = {inst.getName(): clock_root(inst) for inst in flops}
strays = [name for name, root in roots.items() if root is None]
if strays:
    raise SystemExit(f"scan_stitch: {len(strays)} scan flops are not clocked from u_top_clock_gate, for example {strays[:3]}")
apb_flops = {name for name, root in roots.items() if root == "mux"}
print(f"scan_stitch: {len(flops)} scan flops, all on the top's gated clock, {len(apb_flops)} through the APB clock mux")

# Split the die into the pockets and the north strip
tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
die = block.getDieArea()
middle_x = (die.xMin() + die.xMax()) / 2
middle_y = (die.yMin() + die.yMax()) / 2
north_top = max(box.yMax() for box in tiles)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Order the flops around the die and along a serpentine of bands in each part
# The walk runs up the west pockets, east along the strip and down the east pockets, so that the
# chains start and end near the scan ports in the middle of the south and north edges.
band = BAND * dbu


def walk_key(inst):
    x, y = centre(inst)
    if y > north_top:
        return 2, 0, x
    west = x < middle_x
    part = (0 if y < middle_y else 1) if west else (4 if y < middle_y else 3)
    level = int((y - die.yMin()) / band)
    level = level if west else -level
    return part, level, x if level % 2 == 0 else -x


flops.sort(key=walk_key)

# Cut the walk into chains of equal length
groups = [flops[index * len(flops) // CHAINS:(index + 1) * len(flops) // CHAINS] for index in range(CHAINS)]

# Move a synchronizer's first stage off the end of a chain
# Its output may go metastable in the capture cycle, and the tester would then strobe that value.
for index, group in enumerate(groups):
    while SYNC_FIRST_STAGE.search(group[-1].getName()):
        if index + 1 < len(groups):
            groups[index + 1].insert(0, group.pop())
        else:
            group[-1], group[-2] = group[-2], group[-1]
            if SYNC_FIRST_STAGE.search(group[-1].getName()):
                raise SystemExit("scan_stitch: the last chain ends on two synchronizer first stages")
# Keep the APB registers off both ends of every chain
# In func they run on pclk, so a chain head or tail there would make a crossing from a scan_in port or to a
# scan_out port, each of which would need a bound of its own. Such a flop trades places with the nearest flop
# of the chain that is neither an APB register nor a synchronizer's first stage.
def settled(inst, tail):
    return inst.getName() not in apb_flops and not (tail and SYNC_FIRST_STAGE.search(inst.getName()))


for group in groups:
    for end, order in ((0, range(1, len(group))), (len(group) - 1, range(len(group) - 2, -1, -1))):
        if settled(group[end], end > 0):
            continue
        swap = next((other for other in order if settled(group[other], end > 0) and settled(group[other], False)), None)
        if swap is None:
            raise SystemExit("scan_stitch: a chain holds no flop to take the place of an APB register at its end")
        group[end], group[swap] = group[swap], group[end]
for group in groups:
    if not settled(group[0], False) or not settled(group[-1], True):
        raise SystemExit(f"scan_stitch: a chain still starts or ends on {group[0].getName()} or {group[-1].getName()}")

longest = max(len(group) for group in groups)
if longest > CHAIN_LIMIT:
    raise SystemExit(f"scan_stitch: a chain of {longest} flops exceeds the limit of {CHAIN_LIMIT}")


def port_net(bterm):
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    return net


def output_net(inst):
    qn = inst.findITerm("QN")
    if qn.getNet() is None:
        qn.connect(odb.dbNet_create(block, inst.getName() + "_scan_qn"))
    return qn.getNet()


def release_tie(net):
    """Remove a tie cell whose net now drives nothing."""
    if net is None or net.getBTerms():
        return
    if [iterm for iterm in net.getITerms() if iterm.isInputSignal()]:
        return
    for iterm in list(net.getITerms()):
        odb.dbInst_destroy(iterm.getInst())
    odb.dbNet_destroy(net)


# Stitch each chain from its scan_in port to its scan_out port
lines = []
for index, group in enumerate(groups):
    previous = port_net(scan_in[index])
    wire = 0.0
    last_point = None
    for inst in group:
        si = inst.findITerm("SI")
        if si.getNet() is not None:
            raise SystemExit(f"scan_stitch: {inst.getName()}/SI is already connected")
        si.connect(previous)
        previous = output_net(inst)
        point = centre(inst)
        if last_point is not None:
            wire += (abs(point[0] - last_point[0]) + abs(point[1] - last_point[1])) / dbu
        last_point = point

    # Drive scan_out from the last flop in place of the RTL's tie
    tie_net = scan_out[index].getNet()
    scan_out[index].disconnect()
    release_tie(tie_net)
    scan_out[index].connect(previous)
    lines.append(" ".join([scan_in[index].getName()] + [inst.getName() for inst in group] + [scan_out[index].getName()]))
    print(f"scan_stitch: chain {scan_in[index].getName()} {len(group):4d} flops {wire:8.1f} um, "
          f"{group[0].getName()} .. {group[-1].getName()}")

os.makedirs(os.path.dirname(report_path), exist_ok=True)
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"scan_stitch: wrote {report_path}, {CHAINS} chains of {min(len(group) for group in groups)} to {longest} flops")

design.writeDb(output)
print(f"scan_stitch: wrote {output}")
