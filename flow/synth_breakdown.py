import argparse
import collections
import glob
import os
import re
import sys

# UNITS
# Rules are tried in order on a flop's or macro's instance name, and on the
# name of the net that an unnamed cell drives. Yosys names a flop after the
# net that it drives (with _reg appended), and after flattening that is often
# the name of the net in the parent or in the receiving module, such as the
# lanes' merge_word or the top's bank_total. Those names are listed with the
# unit that holds the register.
PARTITION_RULES = [
    (r"gen_lane\[\d+\]\.u_lane\.(merge_read|merge_word)\b", "merge control"),
    (r"gen_lane\[\d+\]\.u_lane\.reset_n\b|reset_n_q\b", "reset"),
    (r"gen_lane\[\d+\]\.u_lane\.(forward_q|l2_match_q)\b", "forwarding"),
    (r"gen_lane\[\d+\]\.", "lanes"),
    (r"u_merge_control\.|(merge_busy|merge_valid)\b", "merge control"),
    (r"u_merge_chain\.|merge_data\b", "merge chain"),
    (r"u_pass_slice\.|lit_out_data\b", "pass-through"),
    (r"scan_out\b", "scan"),
]

TOP_RULES = [
    (r"u_partition_\d+\b", "partitions"),
    (r"u_merge_adder\.|(merge_write|merge_address|merge_counts|merge_last_write|bank_total|bank_write_data)\b",
     "merge adder"),
    (r"u_bank_\d+\.|u_bank_mux\.|(bank_chip_enable|bank_write_enable|bank_address|bank_read_data|cost_data|hist_counts)\b",
     "banks and bank mux"),
    (r"u_cost_unit\.|(cost|cost_block|cost_address|cost_bank|cost_read|cost_busy|cost_done)\b", "cost unit"),
    (r"u_hist_output\.|(hist_address|hist_data|hist_bank|hist_read|hist_busy|hist_done|hist_valid)\b",
     "histogram output"),
    (r"u_register_file\.|(reg_ack|reg_rdata|count_en|count_en_next|cost_en|hist_en|sensor_en|block_beats|sensor_trim"
     r"|sensor_write|alarm_clear)\b", "register file"),
    (r"u_block_control\.|(block_open|lit_count_en|merge_start|merge_bank|bank_merge|bank_cost|bank_hist|block_count"
     r"|init|block_active|merge_running|bank_wait|bank_busy)\b", "block control"),
    (r"u_stream_control\.|(lit_in_ready|accept|lit_out_valid)\b", "stream control"),
    (r"u_sensor_interface\.|u_sensor\.|(sensor_reading|sensor_reading_valid|alarm_sticky|alarm_live|transfer_busy"
     r"|sensor_up|macro_clk|macro_enable|macro_trim|sensor_alarm)\b", "sensor interface"),
    (r"u_(core|sensor)_reset_sync\.|(core_reset_n|sensor_reset_n|partition_reset_n_q)\b", "resets"),
    (r"scan_out\b", "scan"),
]

PARTITION_UNITS = ["lanes", "forwarding", "merge control", "merge chain", "pass-through", "reset", "scan"]
TOP_UNITS = ["partitions", "merge adder", "banks and bank mux", "cost unit", "histogram output", "register file",
             "sensor interface", "stream control", "block control", "resets", "scan"]

LEVELS = [("hist_partition", PARTITION_RULES, PARTITION_UNITS), ("hist_engine", TOP_RULES, TOP_UNITS)]
UNASSIGNED = "unassigned"
YOSYS_NAME = re.compile(r"_\d+_")


def fail(message):
    print(f"FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# CELL LIBRARY
def output_pins(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        fail("no cells in the kit LEF files")
    return outputs


def kit_lefs():
    if os.environ.get("KIT_LEFS"):
        return os.environ["KIT_LEFS"].split()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("neither KIT_LEFS nor FLOW_HOME is set")
    paths = sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    if not paths:
        fail(f"no standard cell LEF under {flow_home}/platforms/asap7/lef")
    return paths


# NETLIST
def split_top(text, separator):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_top(expression[1:-1], ","):
            bits += expand(item, widths)
        return bits
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ_]+", expression):
        return []
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    match = re.fullmatch(r"([\w$]+)\s*\[(\d+)(?::(\d+))?\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), match.group(3)
        low = high if low is None else int(low)
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    if re.fullmatch(r"[\w$]+", expression):
        if expression in widths:
            high, low = widths[expression]
            return [f"{expression}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [expression]
    raise ValueError(f"cannot read the connection '{expression}'")


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path}: not exactly one module")
    widths, outputs, instances = {}, set(), {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module ", "endmodule")):
            continue
        if statement.split(" ", 1)[0] in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)", statement)
            if not match:
                fail(f"{path}: cannot read the declaration '{statement[:80]}'")
            kind, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is not None:
                widths[name] = (int(high), int(low))
            if kind == "output":
                outputs.update(expand(name, widths) if high is not None else [name])
            continue
        match = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for connection in split_top(body, ","):
            pin_match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
            if not pin_match:
                fail(f"{path}: cannot read the connection '{connection[:80]}' of {name}")
            try:
                pins[pin_match.group(1)] = expand(pin_match.group(2), widths)
            except ValueError as error:
                fail(f"{path}: {error} of {name}")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, outputs


# SORTING CELLS
def kind_of(cell, library):
    if cell not in library:
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffer"
    return "logic"


def rule_unit(name, rules):
    name = re.sub(r"_reg$", "", name)
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def assign_units(instances, ports, rules, order, library):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if cell in library and pin in library[cell]:
                continue
            for net in nets:
                loads[net].append(name)

    # A named cell goes by its own name. An unnamed cell goes by the net that it
    # drives if that net has a name, and otherwise to the unit of most of its
    # loads, a tie to the unit higher in the table. A cell whose loads lead to
    # more than one unit is marked as shared.
    units, reach = {}, {}

    def unit_of(name, trail):
        if name in units:
            return units[name]
        cell, pins = instances[name]
        if not YOSYS_NAME.fullmatch(name):
            units[name] = rule_unit(name, rules) or UNASSIGNED
            reach[name] = {units[name]}
            return units[name]
        driven = [net for pin, nets in pins.items() if pin in library.get(cell, ()) for net in nets]
        for net in driven:
            if not YOSYS_NAME.fullmatch(net):
                unit = rule_unit(net, rules)
                if unit:
                    units[name], reach[name] = unit, {unit}
                    return unit
        if name in trail:
            return UNASSIGNED
        trail.add(name)
        votes, reached = collections.Counter(), set()
        for net in driven:
            for load in loads.get(net, []):
                votes[unit_of(load, trail)] += 1
                reached |= reach.get(load, set())
            if net in ports:
                unit = rule_unit(net, rules) or UNASSIGNED
                votes[unit] += 1
                reached.add(unit)
        trail.discard(name)
        votes.pop(UNASSIGNED, None)
        reached.discard(UNASSIGNED)
        units[name] = max(votes, key=lambda unit: (votes[unit], -order.index(unit))) if votes else UNASSIGNED
        reach[name] = reached
        return units[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20 * len(instances)))
    for name in instances:
        unit_of(name, set())
    shared = {name for name in instances if len(reach.get(name, ())) > 1}
    return units, shared


# REPORT CHECKS
def report_number(text, label, path):
    match = re.search(rf"^\s*{re.escape(label)}\s+(\d+)\b", text, re.M)
    if not match:
        fail(f"{path}: no '{label}' line")
    return int(match.group(1))


def check_reports(level, level_dir, instances, library, totals):
    cells_path = f"{level_dir}/reports/1_synth_cells.txt"
    cells = read_text(cells_path)
    expected = {
        "flop": report_number(cells, "flops", cells_path),
        "buffer": report_number(cells, "buffers, inverters", cells_path),
        "logic": sum(report_number(cells, label, cells_path) for label in ("logic", "clock gates", "ties")),
        "standard": report_number(cells, "standard cells", cells_path),
        "macro": report_number(cells, "macros", cells_path),
    }
    labels = {"flop": "flops", "buffer": "buffers and inverters", "logic": "logic cells, clock gates and ties",
              "standard": "standard cells", "macro": "macros"}
    for key, value in expected.items():
        if totals[key] != value:
            fail(f"{level}: {totals[key]} {labels[key]} in the netlist, {value} in {cells_path}")

    stat_path = f"{level_dir}/reports/1_synth_stat.txt"
    stat = read_text(stat_path)
    section = re.search(rf"^=== {level} ===$(.*?)^\s*Chip area", stat, re.M | re.S)
    if not section:
        fail(f"{stat_path}: no section for {level}")
    total = re.search(r"^\s*(\d+)\s+\S+\s+cells$", section.group(1), re.M)
    if not total:
        fail(f"{stat_path}: no cell total for {level}")
    listed = collections.Counter()
    for count, _, cell in re.findall(r"^\s*(\d+)\s+(\S+)\s+([A-Za-z]\w*)$", section.group(1)[total.end():], re.M):
        listed[cell] += int(count)
    counted = collections.Counter(cell for cell, _ in instances.values())
    if int(total.group(1)) != len(instances) or listed != counted:
        differing = sorted(cell for cell in set(listed) | set(counted) if listed[cell] != counted[cell])
        fail(f"{level}: {len(instances)} cells in the netlist, {total.group(1)} in {stat_path}; differing: {differing[:8]}")


# PLACED CELLS
ADDED_KINDS = [
    (r"clkbuf_|clkload|delaybuf_|\w+_clock_buffer$|\S+\.u_cell_tap$", "clock tree buffers and inverters"),
    (r"hold\d+$|eco_hold_", "hold buffers"),
    (r"input\d+$|output\d+$|\w+_port_buffer$|scan_(in|out)_\d+__buffer$", "port buffers"),
    (r"(place|wire|load_slew|max_cap|max_length|fanout|rebuffer|split|clone)\d+$|eco_slew_", "repair buffers"),
]
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


def placed_components(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    return collections.Counter(re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M))


def placement(level, level_dir, synthesized, library):
    final, _ = read_netlist(f"{level_dir}/6_final.v")
    cells = {name: cell for name, (cell, _) in final.items() if cell in library}
    removed = sum(1 for name, (cell, _) in synthesized.items() if cell in library and name not in cells)
    added = collections.Counter()
    for name in cells:
        if name in synthesized:
            continue
        kind = next((label for pattern, label in ADDED_KINDS if re.match(pattern, name)), "other added cells")
        added[kind] += 1

    def_path = f"{level_dir}/6_final.def"
    components = placed_components(def_path)
    placed = collections.Counter({cell: count for cell, count in components.items()
                                  if cell in library and not cell.startswith(PHYSICAL_ONLY)})
    if placed != collections.Counter(cells.values()):
        fail(f"{level}: {len(cells)} standard cells in 6_final.v, {sum(placed.values())} in {def_path}")
    taps = sum(count for cell, count in components.items() if cell.startswith("TAPCELL"))
    return {"removed": removed, "added": added, "placed": len(cells), "taps": taps}


# TABLES
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


COLUMNS = ["flop", "logic", "buffer", "standard", "shared", "macro"]


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    library = output_pins(kit_lefs())
    lines = [f".. Written by make size-breakdown (flow/synth_breakdown.py) from {arguments.build}/.", ""]
    placed = {}
    for level, rules, order in LEVELS:
        if {unit for _, unit in rules} - set(order):
            fail(f"{level}: a rule names a unit that is not in the table")
        level_dir = f"{arguments.build}/{level}"
        instances, ports = read_netlist(f"{level_dir}/1_synth.v")
        units, shared = assign_units(instances, ports, rules, order, library)

        table = {unit: collections.Counter() for unit in order + [UNASSIGNED]}
        for name, (cell, _) in instances.items():
            table[units[name]][kind_of(cell, library)] += 1
            table[units[name]]["shared"] += name in shared
        totals = collections.Counter()
        for counts in table.values():
            totals.update(counts)
        totals["standard"] = totals["flop"] + totals["logic"] + totals["buffer"]
        check_reports(level, level_dir, instances, library, totals)

        rows = []
        for unit, counts in table.items():
            counts["standard"] = counts["flop"] + counts["logic"] + counts["buffer"]
            rows.append([unit.capitalize()] + [number(counts[kind]) for kind in COLUMNS])
        rows.append(["Total"] + [number(totals[kind]) for kind in COLUMNS])
        lines += [f"``{level}`` at synthesis:", ""]
        lines += list_table(["Unit", "Flops", "Logic", "Buffers, inverters", "Standard cells", "Shared",
                             "Macros"], rows, [28, 12, 12, 12, 12, 12, 12])
        lines += [""]
        placed[level] = placement(level, level_dir, instances, library)
        placed[level]["synthesized"] = totals["standard"]

    partition, top = placed["hist_partition"], placed["hist_engine"]
    kinds = [label for _, label in ADDED_KINDS] + ["other added cells"]
    items = [("Standard cells at synthesis", "synthesized"), ("Synthesis cells removed", "removed")]
    items += [(label.capitalize(), label) for label in kinds]
    items += [("Standard cells as placed", "placed"), ("Tap cells, not counted above", "taps")]
    rows = []
    for label, key in items:
        values = [level[key] if key in level else level["added"][key] for level in (partition, top)]
        if key == "removed":
            values = [-value for value in values]
        rows.append([label] + [number(value) for value in values] + [number(4 * values[0] + values[1])])
    lines += ["Final layouts (fill cells left out):", ""]
    lines += list_table(["Cells", "``hist_partition``", "``hist_engine``", "Block, four partitions and the top"], rows,
                        [40, 20, 20, 20])
    text = "\n".join(lines) + "\n"

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
