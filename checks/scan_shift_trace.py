import re
import sys


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# NETLIST
# Instances of a flat gate-level netlist, as OpenROAD writes it: the cell, the
# instance name without escapes, and the net on each pin. A bus pin on a
# concatenation gets one entry per bit, named like its port bit.
def read_netlist(path, blocks):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ranges = {}
    for msb, lsb, port in re.findall(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", body, re.M):
        ranges[port] = (int(msb), int(lsb))

    instances = {}
    loads = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", pins, re.S):
            nets = [net.lstrip("\\") for net in re.findall(r"\\\S+|[^,\s]+", nets)]
            lsb = min(blocks[cell]["ranges"].get(pin, (0, 0))) if cell in blocks else 0
            for offset, net in enumerate(reversed(nets)):
                connections[f"{pin}[{lsb + offset}]"] = net
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    return {"name": module.group(1), "ranges": ranges, "instances": instances, "loads": loads}


# CHAINS AS STITCHED
# The flow's order file lists each chain's ports and then its flops, scan_in
# end first.
def read_order(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append((words[1], words[2], []))
        else:
            chains[-1][2].append(words[0].replace("\\", ""))
    return chains


def scan_successors(design, blocks, net):
    # From a net through buffers and inverters to the scan inputs or scan
    # output ports that it reaches; the count of inverters comes along.
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, None, inversions))
        for name, pin in design["loads"].get(net, []):
            cell, connections = design["instances"][name]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, None, inversions))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append(("block", name, pin, inversions))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                frontier.append((connections["Y"], inversions + cell.startswith("INV")))
    return found


def trace(design, blocks, net):
    # Follows one chain from a scan input net to the scan output port that it
    # reaches. A partition on the way is entered at its scan input pin, traced
    # in its own netlist, and left at the scan output pin where that ends.
    start = net
    path = []
    members = set()
    inversions = 0
    while True:
        successors = scan_successors(design, blocks, net)
        if len(successors) != 1:
            return path, None, inversions, f"{len(successors)} scan successors after {path[-1] if path else start}"
        kind, name, pin, count = successors[0]
        inversions += count
        if kind == "port":
            return path, name, inversions, ""
        if kind == "block":
            if f"{name}/{pin}" in members:
                return path, None, inversions, f"loops at {name} {pin}"
            members.add(f"{name}/{pin}")
            cell, connections = design["instances"][name]
            inner_path, inner_port, inner_inversions, problem = trace(blocks[cell], blocks, pin)
            path += [f"{name}/{flop}" for flop in inner_path]
            inversions += inner_inversions
            if problem:
                return path, None, inversions, f"in {name}: {problem}"
            if inner_port not in connections:
                return path, None, inversions, f"{name} {inner_port} is unconnected"
            net = connections[inner_port]
            continue
        if name in members:
            return path, None, inversions, f"loops at {name}"
        path.append(name)
        members.add(name)
        inversions += 1
        net = design["instances"][name][1]["QN"]


netlist_path, order_path = sys.argv[1], sys.argv[2]
blocks = {}
expected = read_order(order_path)
if len(sys.argv) > 3:
    block = read_netlist(sys.argv[3], {})
    blocks[block["name"]] = block
design = read_netlist(netlist_path, blocks)

# PARTITION CHAINS
# The top's order file holds only its own chains. The block's chains from 0
# up run through the partitions, each partition's chains in turn, in the order
# of the instance names (chains 2i and 2i + 1 through partition i).
if blocks:
    block_order = sorted(read_order(sys.argv[4]), key=lambda chain: natural_key(chain[0]))
    chain = 0
    for instance in sorted(design["instances"], key=natural_key):
        if design["instances"][instance][0] not in blocks:
            continue
        for _, _, order in block_order:
            expected.append((f"scan_in[{chain}]", f"scan_out[{chain}]", [f"{instance}/{flop}" for flop in order]))
            chain += 1
expected.sort(key=lambda chain: natural_key(chain[0]))

failed = False
ports = [scan_in for scan_in, _, _ in expected]
msb, lsb = design["ranges"].get("scan_in", (-1, 0))
if ports != [f"scan_in[{bit}]" for bit in range(lsb, msb + 1)]:
    failed = True
    print(f"FAIL chains: stitched {' '.join(ports)}, ports scan_in[{msb}:{lsb}]")

for scan_in, scan_out, order in expected:
    path, port, inversions, problem = trace(design, blocks, scan_in)
    if not problem and port != scan_out:
        problem = f"ends at {port}, not {scan_out}"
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
