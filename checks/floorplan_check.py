import os
import re
import sys
import tomllib

import odb

# SPECIFICATION
UTILISATION_PCT = 54.0
UTILISATION_TOLERANCE = 1.10
SENSOR_DISTANCE_UM = 30.0
SENSOR_HALO_UM = 4.0
CHANNEL_MAX_UM = 12.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.10
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

PIN_EDGES = {
    "west": ["lit_in_valid", "lit_in_data", "lit_in_ready"],
    "east": ["lit_out_valid", "lit_out_data", "lit_out_ready", "hist_valid", "hist_data", "hist_ready"],
    "north": ["core_clk", "core_rst_n", "sensor_clk", "sensor_rst_n", "scan_en", "scan_in", "scan_out",
              "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "sensor_alarm"],
}

results = []


def record(item, figure, passed):
    results.append((item, figure, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {figure}")


def limits(level):
    with open(f"signoff/{level}.limits.toml", "rb") as source:
        return tomllib.load(source)


def env_float(name):
    return float(os.environ[name])


# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def overlap(a, b):
    x = max(0, min(a[2], b[2]) - max(a[0], b[0]))
    y = max(0, min(a[3], b[3]) - max(a[1], b[1]))
    return x * y


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


die = box_um(block.getDieArea())
die_width = die[2] - die[0]
die_height = die[3] - die[1]
centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

instances = list(block.getInsts())
partitions = sorted((i for i in instances if i.getMaster().getName() == "hist_partition"), key=lambda i: i.getName())
banks = [i for i in instances if i.getMaster().getName() == "fakeram7_64x28"]
sensors = [i for i in instances if i.getMaster().getName() == "pm_sensor"]
# Fill cells hold no logic and, in a routed database, cover every free site.
cells = [i for i in instances if not i.getMaster().isBlock() and not i.getMaster().getName().startswith("FILLER")]

record("macros found", f"{len(partitions)} partitions, {len(banks)} bank SRAMs, {len(sensors)} sensor",
       len(partitions) == 4 and len(banks) == 8 and len(sensors) == 1)
if len(partitions) != 4 or len(sensors) != 1:
    sys.exit(1)
sensor = sensors[0]

unplaced = [i.getName() for i in instances if not i.isPlaced()]
record("every instance placed", f"{len(unplaced)} unplaced", not unplaced)

# BAND AND SIDES
# Partitions are named north to south; the band lies between the second and the third.
partition_boxes = [box_um(p.getBBox()) for p in partitions]
band = (die[0], partition_boxes[2][3], die[2], partition_boxes[1][1])
sensor_box = box_um(sensor.getBBox())
keepout = (sensor_box[0] - SENSOR_HALO_UM, sensor_box[1] - SENSOR_HALO_UM,
           sensor_box[2] + SENSOR_HALO_UM, sensor_box[3] + SENSOR_HALO_UM)

rows = [box_um(row.getBBox()) for row in block.getRows()]
row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)
cell_area = sum(area(i.getBBox()) for i in cells)
bank_area = sum(area(i.getBBox()) for i in banks)


def utilisation(region):
    used = 0.0
    for inst in cells + banks:
        box = box_um(inst.getBBox())
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if region[0] <= x < region[2] and region[1] <= y < region[3]:
            used += (box[2] - box[0]) * (box[3] - box[1])
    free = sum(overlap(r, region) for r in rows) + sum(overlap(box_um(b.getBBox()), region) for b in banks)
    return (100.0 * used / free if free else float("inf")), used, free


# UTILISATION
# The partition and the band east of the sensor, whose SRAMs set the band's
# height, are held within a tenth of the specification's figure either way, so
# that an outline sized too large fails as well as one too small. The west
# side and the top as a whole carry what the east side leaves, and are held
# from above only.
# A speed grade in the same outline may carry more upsized cells, and gives
# its own ceiling, derived in its plan.
limit = UTILISATION_PCT * UTILISATION_TOLERANCE
if os.environ.get("CHECK_UTILISATION_CEILING_PCT"):
    limit = env_float("CHECK_UTILISATION_CEILING_PCT")
floor = UTILISATION_PCT * (2 - UTILISATION_TOLERANCE)
target = env_float("FLOORPLAN_UTILIZATION")
record("flow utilisation setting", f"{target:.0f}% (specification {UTILISATION_PCT:.0f}%)", target <= UTILISATION_PCT)
top_utilisation = 100.0 * (cell_area + bank_area) / (row_area + bank_area)
record("top utilisation over its placeable area",
       f"{top_utilisation:.1f}% ({cell_area + bank_area:.0f} of {row_area + bank_area:.0f} um2, limit {limit:.1f}%)",
       top_utilisation <= limit)
west = (band[0], band[1], keepout[0], band[3])
east = (keepout[2], band[1], band[2], band[3])
for name, region, lowest in (("west", west, 0.0), ("east", east, floor)):
    value, used, free = utilisation(region)
    record(f"band {name} of the sensor",
           f"{value:.1f}% ({used:.0f} of {free:.0f} um2, x {region[0]:.1f} to {region[2]:.1f} um, "
           f"within {lowest:.1f}% to {limit:.1f}%)",
           lowest <= value <= limit)

partition_db_path = os.environ.get("CHECK_PARTITION_DB", "")
if partition_db_path:
    partition_db = odb.dbDatabase.create()
    odb.read_db(partition_db, partition_db_path)
    partition_block = partition_db.getChip().getBlock()
    core = partition_block.getCoreArea()
    used = sum(area(i.getBBox()) for i in partition_block.getInsts() if not i.getMaster().getName().startswith("FILLER"))
    value = 100.0 * used / area(core)
    record("partition utilisation over its core", f"{value:.1f}% (within {floor:.1f}% to {limit:.1f}%)",
           floor <= value <= limit)

# SENSOR
sensor_centre = ((sensor_box[0] + sensor_box[2]) / 2, (sensor_box[1] + sensor_box[3]) / 2)
distance = ((sensor_centre[0] - centre[0]) ** 2 + (sensor_centre[1] - centre[1]) ** 2) ** 0.5
record("sensor centre to block centre", f"{distance:.1f} um (limit {SENSOR_DISTANCE_UM:.0f})", distance <= SENSOR_DISTANCE_UM)
halo_setting = env_float("FLOORPLAN_SENSOR_HALO_UM")
record("sensor halo setting", f"{halo_setting:.1f} um (specification {SENSOR_HALO_UM:.0f})", halo_setting >= SENSOR_HALO_UM)
intruders = [i.getName() for i in cells if overlap(box_um(i.getBBox()), keepout) > 0]
record("cells in the sensor halo", f"{len(intruders)} {' '.join(intruders[:5])}".strip(), not intruders)

# ORIENTATIONS
# No macro is turned by 90 degrees; P0 and P1 stand at R0, P2 and P3 are mirrored to face the band.
for inst in [sensor] + sorted(banks, key=lambda i: i.getName()):
    orient = inst.getOrient()
    record(f"orientation {inst.getName()}", orient, orient not in ROTATED)
for inst, wanted in zip(partitions, ["R0", "R0", "MX", "MX"]):
    record(f"orientation {inst.getName()}", f"{inst.getOrient()} (plan {wanted})", inst.getOrient() == wanted)

# PINS
tolerance = 0.5


def edge_of(bterm):
    found, x, y = bterm.getFirstPinLocation()
    if not found:
        return None, None, None
    x, y = um(x), um(y)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), x, y


misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    base = re.sub(r"\[\d+\]$", "", bterm.getName())
    wanted = next((edge for edge, names in PIN_EDGES.items() if base in names), None)
    edge, x, y = edge_of(bterm)
    if wanted is None or edge != wanted:
        misplaced.append(f"{bterm.getName()} on {edge}, plan {wanted}")
record("pins on their edges", f"{len(misplaced)} misplaced {'; '.join(misplaced[:4])}".strip(), not misplaced)

clock = block.findBTerm("core_clk")
edge, x, y = edge_of(clock)
record("core_clk in the middle of the north edge", f"{x - centre[0]:+.2f} um from the centre", edge == "north" and abs(x - centre[0]) <= 1.0)

# Each stream data pin stands level with the partition pin that it feeds or is fed by, through the port's buffer
# and any repair or hold buffers after it.
def partition_iterms(net, came_from=None, hops=4):
    found = [i for i in net.getITerms() if i.getInst().getMaster().getName() == "hist_partition"]
    others = [i for i in net.getITerms() if came_from is None or i.getInst().getName() != came_from]
    if found or hops == 0 or len(others) != 1:
        return found
    buffer = others[0].getInst()
    if not buffer.getMaster().getName().startswith("BUF"):
        return found
    for iterm in buffer.getITerms():
        if iterm.getNet() is not None and iterm.getNet() != net and iterm.getMTerm().getSigType() == "SIGNAL":
            found = partition_iterms(iterm.getNet(), buffer.getName(), hops - 1)
    return found


offsets = []
for port in ("lit_in_data", "lit_out_data"):
    for bterm in block.getBTerms():
        if not bterm.getName().startswith(port + "["):
            continue
        _, _, y = edge_of(bterm)
        for iterm in partition_iterms(bterm.getNet()):
            box = iterm.getBBox()
            offsets.append(abs(y - um(box.yMin() + box.yMax()) / 2))
worst = max(offsets) if offsets else float("inf")
record("stream data pins level with the partition pins", f"{len(offsets)} pins, worst {worst:.3f} um", len(offsets) == 512 and worst <= tolerance)

# CHANNELS
# Plain channels between P0 and P1 and between P2 and P3.
channel_setting = env_float("FLOORPLAN_CHANNEL_UM")
record("channel setting", f"{channel_setting:.2f} um (limit {CHANNEL_MAX_UM:.0f})", channel_setting <= CHANNEL_MAX_UM)
for north, south in ((0, 1), (2, 3)):
    gap = partition_boxes[north][1] - partition_boxes[south][3]
    channel = (die[0], partition_boxes[south][3], die[2], partition_boxes[north][1])
    inside = [i.getName() for i in cells if overlap(box_um(i.getBBox()), channel) > 0]
    record(f"channel {partitions[north].getName()} to {partitions[south].getName()}",
           f"{gap:.2f} um, {len(inside)} cells", 0 < gap <= CHANNEL_MAX_UM and not inside)

# OUTLINE
aspect = die_width / die_height
record("aspect ratio", f"{die_width:.2f} x {die_height:.2f} um = {aspect:.2f} (plan {ASPECT:.2f} +/- {100 * ASPECT_TOLERANCE:.0f}%)",
       abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE)

# ROUTING LAYERS
top_limits = limits("hist_engine")["routing"]
partition_limits = limits("hist_partition")["routing"]
setting = os.environ["PLACE_ROUTING_LAYERS"].split("-")[-1]
record("top signal layer setting", f"{setting} (specification {top_limits['top_layer']})", setting == top_limits["top_layer"])


def rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


highest_pin = max((box.getTechLayer().getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
                   for pin in b.getBPins() for box in pin.getBoxes()), key=rank)
record("highest signal pin layer", f"{highest_pin} (limit {top_limits['top_layer']})", rank(highest_pin) <= rank(top_limits["top_layer"]))
supply_layers = sorted({box.getTechLayer().getName() for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")
                        for pin in b.getBPins() for box in pin.getBoxes()}, key=rank)
record("supply pin layers", f"{' '.join(supply_layers) or 'none'} (specification {top_limits['top_supply_layer']})",
       supply_layers == [top_limits["top_supply_layer"]])

partition_master = partitions[0].getMaster()
used = set()
for mterm in partition_master.getMTerms():
    for mpin in mterm.getMPins():
        used.update(box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer())
used.update(box.getTechLayer().getName() for box in partition_master.getObstructions() if box.getTechLayer())
routing_used = [name for name in used if name in LAYER_ORDER]
highest = max(routing_used, key=rank) if routing_used else "none"
record("partition's highest layer", f"{highest} (limit {partition_limits['top_layer']})",
       bool(routing_used) and rank(highest) <= rank(partition_limits["top_layer"]))

# SIGNALS OVER THE SENSOR
# In a routed database no signal wire or via may cross the sensor on M1 to M6.
SENSOR_CLEAR_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}
# A net of the sensor's own pins may reach them there, within 0.2 um of the pin.
PIN_REACH_UM = 0.2
sensor_pins = {}
for iterm in sensor.getITerms():
    if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
        sensor_pins.setdefault(iterm.getNet().getName(), []).extend(
            (b.xMin() / dbu - PIN_REACH_UM, b.yMin() / dbu - PIN_REACH_UM, b.xMax() / dbu + PIN_REACH_UM, b.yMax() / dbu + PIN_REACH_UM)
            for _, b in iterm.getGeometries())


def reaches_own_pin(net_name, box):
    inside = (max(box[0], sensor_box[0]), max(box[1], sensor_box[1]), min(box[2], sensor_box[2]), min(box[3], sensor_box[3]))
    return any(pin[0] <= inside[0] and pin[1] <= inside[1] and inside[2] <= pin[2] and inside[3] <= pin[3]
               for pin in sensor_pins.get(net_name, []))


routed = [net for net in block.getNets() if net.getWire() is not None]
if routed:
    over = set()
    for net in routed:
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                via = shape.getTechVia() if shape.isVia() else None
                if via:
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {piece.layer.getName()} if piece.layer else set()
                box = box_um(shape)
                if layers & SENSOR_CLEAR_LAYERS and overlap(box, sensor_box) > 0 and not reaches_own_pin(net.getName(), box):
                    over.add(net.getName())
    record("signal nets over the sensor on M1 to M6", f"{len(over)} of {len(routed)} routed {' '.join(sorted(over)[:5])}".strip(),
           not over)
else:
    expected = os.environ.get("CHECK_ROUTED") == "1"
    record("signal nets over the sensor on M1 to M6", "no routed net in the database", not expected)

# VERDICT
failed = [item for item, _, passed in results if not passed]
print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
