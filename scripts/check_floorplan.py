# Holds a placed orangite_mud database and the flow's settings to the floorplan targets
import os
import re
import sys

import odb

UTILIZATION_BAND = 0.02
BANK_SPAN_UM = 2460.0
SOUTH_PIN_LIMIT_UM = 700.0
NORTH_PIN_LIMIT_UM = 200.0
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROTATED = {"R90", "R270", "MXR90", "MYR90"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def setting(path, pattern):
    with open(path) as handle:
        found = re.search(pattern, handle.read(), re.M)
    if not found:
        fail(f"{path} has no setting matching {pattern}")
        return None
    return found.group(1)


def cell_area(block, micron):
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    return cells / micron ** 2, macros / micron ** 2


placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "2_1_floorplan.odb")
block = read_block(placed_path)
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# Flow settings
target = float(setting("flow/floorplan.tcl", r"^set target_utilization ([\d.]+)") or 0)
halo_um = float(setting("flow/floorplan.tcl", r"^set halo \[expr \{(\d+) \* \$micron\}\]") or 0)
layers = setting("flow/setup.tcl", r"^\s*set_routing_layers -signal (\S+)")
if layers is not None and layers != "Metal1-Metal5":
    fail(f"signal routing is set to {layers}, not Metal1-Metal5")
halo = int(halo_um * micron)

# Utilization at floorplan
floorplan = read_block(floorplan_path)
floorplan_core = floorplan.getCoreArea()
cell_um2, macro_um2 = cell_area(floorplan, micron)
utilization = (cell_um2 + macro_um2) / (floorplan_core.dx() * floorplan_core.dy() / micron ** 2)
print(f"utilization at floorplan {100 * utilization:.1f}% (target {100 * target:.0f}%, band "
      f"{100 * (target - UTILIZATION_BAND):.0f} to {100 * (target + UTILIZATION_BAND):.0f}%)")
if abs(utilization - target) > UTILIZATION_BAND:
    fail(f"utilization at floorplan {100 * utilization:.1f}% is outside the band")
if (floorplan_core.xMin(), floorplan_core.yMin(), floorplan_core.xMax(), floorplan_core.yMax()) != \
        (core.xMin(), core.yMin(), core.xMax(), core.yMax()):
    fail("the placed core differs from the floorplan's")

# Macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    if inst.getOrient() in ROTATED:
        fail(f"{inst.getName()} is rotated ({inst.getOrient()})")


def pick(master, word):
    return sorted((inst for inst in macros if inst.getMaster().getName() == master and word in inst.getName()),
                  key=lambda inst: inst.getName())


even = pick("RM_IHPSG13_1P_512x64_c2_bm_bist", "even")
odd = pick("RM_IHPSG13_1P_512x64_c2_bm_bist", "odd")
codes = pick("RM_IHPSG13_1P_256x16_c2_bm_bist", "")
estimates = pick("RM_IHPSG13_1P_64x64_c2_bm_bist", "")
if (len(even), len(odd), len(codes), len(estimates), len(macros)) != (3, 3, 1, 1, 8):
    fail(f"found {len(even)} even, {len(odd)} odd, {len(codes)} codes and {len(estimates)} estimates macros "
         f"of {len(macros)}")


def expect_edge(inst, edge, orient):
    box = inst.getBBox()
    flush = box.yMin() == core.yMin() if edge == "south" else box.yMax() == core.yMax()
    if not flush:
        fail(f"{inst.getName()} is not flush with the {edge} core edge")
    if inst.getOrient() != orient:
        fail(f"{inst.getName()} is {inst.getOrient()}, not {orient}")


bank_west = core.xMax() - int(BANK_SPAN_UM * micron)
for inst in even:
    expect_edge(inst, "south", "MX")
for inst in odd:
    expect_edge(inst, "north", "R0")
for inst in even + odd:
    if inst.getBBox().xMin() < bank_west:
        fail(f"{inst.getName()} lies west of the east {BANK_SPAN_UM:.0f} um")
for lower, upper in zip(even, odd):
    if lower.getBBox().xMin() != upper.getBBox().xMin():
        fail(f"{lower.getName()} and {upper.getName()} are not in one column")
for bank in (even, odd):
    for west, east in zip(bank, bank[1:]):
        if west.getBBox().xMax() > east.getBBox().xMin():
            fail(f"{west.getName()} is not west of {east.getName()}")
flank_east = min((inst.getBBox().xMin() for inst in even + odd), default=core.xMax())
for inst in codes:
    expect_edge(inst, "south", "MX")
for inst in estimates:
    expect_edge(inst, "north", "R0")
for inst in codes + estimates:
    if inst.getBBox().xMax() > flank_east:
        fail(f"{inst.getName()} is not in the west flank")

# Halos, and no row or cell inside them
for inst in macros:
    box = inst.getBBox()
    keepout = inst.getHalo()
    if keepout is None or min(keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()) < halo:
        fail(f"{inst.getName()} has no halo of {halo_um:.0f} um")
    zone = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

    def inside(other):
        return other.xMin() < zone[2] and zone[0] < other.xMax() and other.yMin() < zone[3] and zone[1] < other.yMax()

    rows = [row.getName() for row in block.getRows() if inside(row.getBBox())]
    if rows:
        fail(f"{len(rows)} rows lie in the halo of {inst.getName()}")
    cells = [other.getName() for other in block.getInsts()
             if not other.getMaster().isBlock() and other.isPlaced() and inside(other.getBBox())]
    if cells:
        fail(f"{len(cells)} cells lie in the halo of {inst.getName()}, first {cells[0]}")

# Pins by side and layer
west_names = re.compile(r"^(clk|pclk|rst_n|presetn|test_mode|scan_\w+)(\[\d+\])?$")
for term in block.getBTerms():
    name = term.getName()
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"pin {name} has no shape")
        continue
    layer_names = {box.getTechLayer().getName() for box in boxes}
    if term.getSigType() in ("POWER", "GROUND"):
        if layer_names != {"TopMetal1"}:
            fail(f"supply pin {name} is on {sorted(layer_names)}, not TopMetal1")
        continue
    if not layer_names <= set(ROUTING_LAYERS):
        fail(f"pin {name} is on {sorted(layer_names)}")
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2 / micron
    if name.startswith("smp_"):
        if box.yMin() != die.yMin() or x >= SOUTH_PIN_LIMIT_UM:
            fail(f"pin {name} is not on the south edge west of {SOUTH_PIN_LIMIT_UM:.0f} um")
    elif name.startswith(("apb_", "sym_")):
        if box.yMax() != die.yMax() or x >= NORTH_PIN_LIMIT_UM:
            fail(f"pin {name} is not on the north edge west of {NORTH_PIN_LIMIT_UM:.0f} um")
    elif west_names.match(name):
        if box.xMin() != die.xMin():
            fail(f"pin {name} is not on the west edge")
    else:
        fail(f"pin {name} has no side in the floorplan")

# Layers: signals on Metal1 to Metal5, and nothing of the block on TopMetal2
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                layer = via.getTopLayer()
            else:
                layer = shape.getTechLayer()
            if layer.getName() == "TopMetal2":
                fail(f"supply net {net.getName()} has a shape on TopMetal2")
                break
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in ROUTING_LAYERS:
            fail(f"net {net.getName()} is routed on {layer.getName()}")
            break

print(f"core {core.dx() / micron:.2f} x {core.dy() / micron:.2f} um, die {die.dx() / micron:.2f} x "
      f"{die.dy() / micron:.2f} um, {len(macros)} macros")
if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
