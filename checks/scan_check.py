import fnmatch
import os
import sys

import odb

# SETTINGS
# CHECK_DB is a placed or routed database. CHECK_CHAINS lists each chain as
# "scan_in scan_out clock" separated by ";", as the flow's scan settings give
# them. The first stage of a synchroniser must never end a chain, because the
# chain's last link would then bypass the synchroniser in capture.
SYNCHRONISER_FIRST_STAGE = ("u_sync.stage_q[0]", "_sync.stage_q[0]")
BALANCE_FLOPS = 2

results = []


def record(item, figure, passed):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {figure}")


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DB"])
block = db.getChip().getBlock()
chains = [entry.split() for entry in os.environ["CHECK_CHAINS"].split(";") if entry.strip()]


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def driver_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# SOURCE PORT
# The port that a clock or enable pin hangs on, through buffers and clock gates.
def clock_root(iterm):
    net = iterm.getNet()
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate.getInst()
        if driver is None:
            return ""
        next_net = None
        for pin in driver.getITerms():
            if pin.isInputSignal() and pin.getMTerm().getName() in ("A", "CLK") and pin.getNet() is not None:
                next_net = pin.getNet()
        net = next_net
    return ""


# CHAIN WALK
# From the scan_in port, follow each flop's QN to the next SI through buffers
# and inverters, until the net reaches the scan_out port. A flop's output also
# feeds its own logic, often through repair buffers, so every buffer tree on
# the net is searched, and exactly one SI or the scan_out port must be found.
def next_links(net, depth=0):
    found = []
    if any(term.getName() == scan_out_name for term in net.getBTerms()):
        found.append(("port", None))
    for iterm in loads(net):
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if is_scan_flop(inst) and pin == "SI":
            found.append(("flop", inst))
        elif is_buffer(inst) and pin == "A" and depth < 16:
            output = driver_output(inst)
            if output is not None and output.getNet() is not None:
                found.extend(next_links(output.getNet(), depth + 1))
    return found


def walk(scan_in, scan_out):
    global scan_out_name
    scan_out_name = scan_out
    bterm = block.findBTerm(scan_in)
    if bterm is None or bterm.getNet() is None:
        return None, f"{scan_in} missing or unconnected"
    net = bterm.getNet()
    order = []
    visited = set()
    while True:
        links = next_links(net)
        last = order[-1].getName() if order else scan_in
        if len(links) != 1:
            return order, f"{len(links)} next links after {last}"
        kind, inst = links[0]
        if kind == "port":
            return order, ""
        if inst.getName() in visited:
            return order, f"loop at {inst.getName()}"
        visited.add(inst.getName())
        order.append(inst)
        output = inst.findITerm("QN") or inst.findITerm("Q")
        if output is None or output.getNet() is None:
            return order, f"chain breaks after {inst.getName()}"
        net = output.getNet()


scan_out_name = ""
all_flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst)}
chained = set()
lengths = []
for scan_in, scan_out, clock in chains:
    order, problem = walk(scan_in, scan_out)
    if order is None:
        record(f"chain {scan_in}", problem, False)
        continue
    record(f"chain {scan_in} to {scan_out} complete", problem or f"{len(order)} flops", not problem)
    clocks = {clock_root(inst.findITerm("CLK")) for inst in order}
    record(f"chain {scan_in} in one clock domain", f"{' '.join(sorted(clocks))} (expected {clock})", clocks == {clock})
    enables = {clock_root(inst.findITerm("SE")) or "none" for inst in order}
    record(f"chain {scan_in} shift enable", " ".join(sorted(enables)), enables == {os.environ.get("CHECK_SCAN_ENABLE", "scan_en")})
    if order:
        last = order[-1].getName().replace("\\", "")
        record(f"chain {scan_in} last flop", last, not any(tag in last for tag in SYNCHRONISER_FIRST_STAGE))
    chained |= {inst.getName() for inst in order}
    lengths.append(len(order))

unchained = sorted(all_flops - chained)
record("every scan flop on a chain", f"{len(unchained)} left out {' '.join(unchained[:3])}".strip(), not unchained)
# Flops that the flow keeps off the chains on purpose are named in
# CHECK_NON_SCAN, as the flow's scan settings give them.
allowed = os.environ.get("CHECK_NON_SCAN", "").split()
non_scan = [inst.getName().replace("\\", "") for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
listed = [name for name in non_scan if "reset_sync" in name or any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed)]
stray = sorted(set(non_scan) - set(listed))
record("no unscanned flop outside the reset synchronisers and the flow's exclusions",
       f"{len(stray)} of {len(non_scan)} unscanned {' '.join(stray[:3])}".strip(), not stray)
if lengths:
    by_clock = {}
    for (scan_in, scan_out, clock), length in zip(chains, lengths):
        by_clock.setdefault(clock, []).append(length)
    for clock, counts in sorted(by_clock.items()):
        spread = max(counts) - min(counts)
        record(f"chains on {clock} balanced", f"{' '.join(map(str, counts))} flops", spread <= BALANCE_FLOPS)

# CHAIN LENGTH
# CHECK_MAX_CHAIN_FLOPS gives the plan's length of each chain, in the order of
# CHECK_CHAINS. A longer chain would stretch the test time that the plan
# gives, so a run without the figures fails.
bounds = os.environ.get("CHECK_MAX_CHAIN_FLOPS", "").split()
if len(bounds) != len(chains) or not all(bound.isdigit() for bound in bounds):
    record("chain length bounds", f"CHECK_MAX_CHAIN_FLOPS is '{' '.join(bounds)}' for {len(chains)} chains", False)
else:
    for (scan_in, scan_out, clock), length, bound in zip(chains, lengths, bounds):
        record(f"chain {scan_in} length", f"{length} flops (at most {bound})", length <= int(bound))

failed = results.count(False)
print(f"scan check: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
