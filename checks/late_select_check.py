# Late select check: the speed grade's east FIFO takes lit_out_ready through
# one kit AO22 per pointer, count and flag flop (rtl/hist_late_select.sv, added
# by grade/1200.patch). Synthesis and repair may size those cells but must
# not fold the select back into deeper logic. On a partition database this
# check requires:
#   - CHECK_SELECT_CELLS cells named *u_next_select.gen_bit[N].u_cell, each an
#     AO22 of any drive strength and threshold voltage;
#   - the A1 pins (the select) and the B1 pins (its inverse) on nets apart,
#     one or more each where repair split a load;
#   - every such net reached from the port CHECK_SELECT_PORT back through
#     buffers and inverters only, at most CHECK_SELECT_DEPTH cells deep.
# Run in openroad -python with CHECK_DB set. Exits 1 on any failure.
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DB"])
block = db.getChip().getBlock()
expected = int(os.environ.get("CHECK_SELECT_CELLS", "27"))
port = os.environ.get("CHECK_SELECT_PORT", "lit_out_ready")
max_depth = int(os.environ.get("CHECK_SELECT_DEPTH", "6"))
# The database escapes the brackets of a flattened name.
pattern = re.compile(r"u_next_select\.gen_bit\\?\[(\d+)\\?\]\.u_cell$")

failures = []
cells = [inst for inst in block.getInsts() if pattern.search(inst.getName())]
bits = sorted(int(pattern.search(inst.getName()).group(1)) for inst in cells)
if bits != list(range(expected)):
    failures.append(f"{len(cells)} select cells (bits {bits[:3]}...), expected bits 0 to {expected - 1}")
wrong = [inst.getName() for inst in cells if not inst.getMaster().getName().startswith("AO22")]
if wrong:
    failures.append(f"{len(wrong)} select cells are not AO22: {', '.join(wrong[:3])}")


def pin_nets(name):
    nets = set()
    for inst in cells:
        iterm = inst.findITerm(name)
        net = iterm.getNet() if iterm else None
        nets.add(net.getName() if net else None)
    return nets


def reaches_port(net_name):
    """Follows the net's driver back through buffers and inverters."""
    net = block.findNet(net_name)
    for _ in range(max_depth + 1):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        master = drivers[0].getInst().getMaster().getName()
        if not (master.startswith("BUF") or master.startswith("INV") or master.startswith("HB")):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


results = {}
for pin in ("A1", "B1"):
    nets = pin_nets(pin)
    if not nets:
        failures.append(f"no {pin} pin to follow")
        continue
    if None in nets:
        failures.append(f"{pin} of a select cell is unconnected")
        continue
    results[pin] = nets
    for net_name in sorted(nets):
        if not reaches_port(net_name):
            failures.append(f"{pin} net {net_name} does not reach {port} through buffers and inverters"
                            f" within {max_depth} cells")
if len(results) == 2 and results["A1"] & results["B1"]:
    failures.append("A1 and B1 share a net")

for failure in failures:
    print(f"FAIL  late select: {failure}")
if not failures:
    print(f"PASS  late select: {len(cells)} AO22 cells, A1 on {len(results['A1'])} net(s), B1 on"
          f" {len(results['B1'])} net(s), each from {port} through buffers and inverters")
sys.exit(1 if failures else 0)
