import csv
import gzip
import os
import re
import sys

import odb

# SPECIFICATION
SENSOR_DROP_MAX_PCT = 1.5

# Static drop at the sensor's supply pins, from the voltages that the sign-off
# run's drop analysis writes for each node of a supply net (one file a net,
# columns as the tool writes them: instance, terminal, layer, x and y in um,
# voltage). The pin shapes come from the final database, and every node on a
# pin shape counts, so the worst one binds.
ir_dir = os.environ["CHECK_IR_DIR"]
db_path = os.environ["CHECK_DB"]
typical_lib = os.environ["CHECK_TYPICAL_LIB"]
failures = 0


def verdict(passed, text):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {text}")


def nominal_voltages(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read(200000)
    return {net: float(volts) for net, volts in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)", text)}


db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == "pm_sensor"]
if len(sensors) != 1:
    print(f"FAIL  expected one pm_sensor in {db_path}, found {len(sensors)}")
    sys.exit(1)
sensor = sensors[0]
nominal = nominal_voltages(typical_lib)

for iterm in sensor.getITerms():
    mterm = iterm.getMTerm()
    if mterm.getSigType() not in ("POWER", "GROUND"):
        continue
    pin = mterm.getName()
    net = iterm.getNet()
    if net is None:
        verdict(False, f"sensor {pin}: not connected")
        continue
    net_name = net.getName()
    shapes = []
    for layer, box in iterm.getGeometries():
        shapes.append((layer.getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    path = os.path.join(ir_dir, f"{net_name}.voltage.csv")
    if not os.path.exists(path):
        verdict(False, f"sensor {pin}: {path} is missing")
        continue
    if net_name not in nominal:
        verdict(False, f"sensor {pin}: no supply voltage for {net_name} in {typical_lib}")
        continue
    supply = nominal.get("VDD", 0.0)
    worst = None
    nodes = 0
    with open(path, newline="") as source:
        for row in csv.reader(source):
            if row and row[0] == "Instance":
                continue
            if len(row) < 6:
                verdict(False, f"{path}: short line {row}")
                continue
            layer = row[2]
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                verdict(False, f"{path}: unreadable line {row}")
                continue
            on_pin = row[0] == sensor.getName() and row[1] == pin
            on_shape = any(layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in shapes)
            if not (on_pin or on_shape):
                continue
            nodes += 1
            drop = abs(nominal[net_name] - volts)
            worst = drop if worst is None else max(worst, drop)
    if not nodes:
        verdict(False, f"sensor {pin} ({net_name}): no node of {path} lies on the pin's {len(shapes)} shapes")
        continue
    percent = 100.0 * worst / supply
    verdict(percent <= SENSOR_DROP_MAX_PCT,
            f"sensor {pin} ({net_name}): worst static drop {1000 * worst:.2f} mV = {percent:.2f}% of {supply:.2f} V "
            f"over {nodes} nodes (limit {SENSOR_DROP_MAX_PCT}%)")

if not any(iterm.getMTerm().getSigType() in ("POWER", "GROUND") for iterm in sensor.getITerms()):
    verdict(False, "the sensor has no supply pins in the database")
sys.exit(1 if failures else 0)
