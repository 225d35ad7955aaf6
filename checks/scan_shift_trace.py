import re
import sys

# NETLIST
# Instances of a flat gate-level netlist, as OpenROAD writes it: the cell, the
# instance name without escapes, and the net on each pin.
netlist_path, order_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()
module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
body = module.group(3)

instances = {}
loads = {}
for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
    if cell in ("input", "output", "wire", "inout", "assign"):
        continue
    name = name.lstrip("\\")
    connections = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
        connections[pin] = net.strip().lstrip("\\")
    instances[name] = (cell, connections)
    for pin, net in connections.items():
        loads.setdefault(net, []).append((name, pin))

# CHAINS AS STITCHED
# The flow's order file lists each chain's ports and then its flops, scan_in
# end first.
expected = []
for line in open(order_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "chain":
        expected.append((words[1], words[2], []))
    else:
        expected[-1][2].append(words[0].replace("\\", ""))


def scan_successor(net):
    # From a net through buffers and inverters to the one scan input or scan
    # output port that it reaches; the count of inverters comes along.
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append((None, net, inversions))
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            if cell.startswith("SDF") and pin == "SI":
                found.append((name, None, inversions))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                frontier.append((connections["Y"], inversions + cell.startswith("INV")))
    return found


failed = False
for scan_in, scan_out, order in expected:
    net = scan_in
    path = []
    inversions = 0
    problem = ""
    while True:
        successors = scan_successor(net)
        if len(successors) != 1:
            problem = f"{len(successors)} scan successors after {path[-1] if path else scan_in}"
            break
        name, port, count = successors[0]
        inversions += count
        if port is not None:
            if port != scan_out:
                problem = f"ends at {port}, not {scan_out}"
            break
        if name in path:
            problem = f"loops at {name}"
            break
        path.append(name)
        inversions += 1
        net = instances[name][1]["QN"]
    if not problem and path != order:
        first = next((index for index, (a, b) in enumerate(zip(path, order)) if a != b), min(len(path), len(order)))
        problem = f"differs from the stitched order at link {first} ({len(path)} flops traced, {len(order)} stitched)"
    # A chain that does not trace is still shifted, with the stitched length,
    # so that the simulation shows what arrives.
    if problem:
        failed = True
        print(f"FAIL trace {scan_in} {scan_out}: {problem}")
        print(f"CHAIN {scan_in} {scan_out} {len(order)} {len(order) % 2}")
    else:
        print(f"PASS trace {scan_in} {scan_out}: {len(path)} flops, {inversions} inversions")
        print(f"CHAIN {scan_in} {scan_out} {len(path)} {inversions % 2}")
sys.exit(1 if failed else 0)
