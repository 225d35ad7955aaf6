"""The integration notes' tables of flat timing at the block's pins.

Reads the per-port slacks that the view check's flat sessions write
(flat.SS.ports and flat.FF.ports in the check's folder: name, direction,
setup slack, hold slack, in ps, with zero port delays, an ideal edge at each
input, 5 fF on each output and neither derate nor uncertainty) and writes
two reStructuredText tables to BOUNDARY_TABLE_OUT: setup and hold times at
the inputs, and the latest and earliest clock to output at the outputs, per
group of ports, the worst pin of each group.

Environment: BOUNDARY_CHECK_DIR, BOUNDARY_TABLE_OUT.
"""
import os
import re
import sys

PERIODS = {"core_clk": 1000.0, "sensor_clk": 20000.0}
SENSOR_PORTS = {"scan_in[10]", "scan_out[10]", "sensor_alarm"}

INPUT_GROUPS = [
    ("``lit_in_valid``, ``lit_in_data``", r"lit_in_(valid|data\[\d+\])"),
    ("``lit_out_ready``", r"lit_out_ready"),
    ("``hist_ready``", r"hist_ready"),
    ("``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata[15:0]``", r"reg_(req|write|addr\[\d+\]|wdata\[\d+\])"),
    ("``scan_in[9:0]``", r"scan_in\[\d\]"),
    ("``scan_in[10]`` (``sensor_clk``)", r"scan_in\[10\]"),
]
OUTPUT_GROUPS = [
    ("``lit_in_ready``", r"lit_in_ready"),
    ("``lit_out_valid``, ``lit_out_data``", r"lit_out_(valid|data\[\d+\])"),
    ("``hist_valid``, ``hist_data``", r"hist_(valid|data\[\d+\])"),
    ("``reg_ack``, ``reg_rdata``", r"reg_(ack|rdata\[\d+\])"),
    ("``scan_out[9:0]``", r"scan_out\[\d\]"),
    ("``scan_out[10]`` (``sensor_clk``)", r"scan_out\[10\]"),
    ("``sensor_alarm`` (``sensor_clk``)", r"sensor_alarm"),
]


def read_ports(path):
    ports = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\{?([^\s{}]+)\}?\s+(input|output)\s+(\S+)\s+(\S+)\s*$", line)
            if not match:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            name, direction, setup, hold = match.groups()
            if setup == "INF" or hold == "INF":
                continue
            ports[name] = (direction, float(setup), float(hold))
    return ports


def period(name):
    return PERIODS["sensor_clk" if name in SENSOR_PORTS else "core_clk"]


def group_figures(ports, pattern, direction):
    members = [(name, figures) for name, figures in ports.items()
               if figures[0] == direction and re.fullmatch(pattern, name)]
    if not members:
        sys.exit(f"no {direction} port matches {pattern}")
    if direction == "input":
        setup = max(period(name) - figures[1] for name, figures in members)
        hold = max(-figures[2] for name, figures in members)
        return setup, hold
    latest = max(period(name) - figures[1] for name, figures in members)
    earliest = min(figures[2] for name, figures in members)
    return latest, earliest


def table(header, groups, corners, direction):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 36 16 16 16 16", ""]
    lines.append(f"   * - {header[0]}")
    lines += [f"     - {title}" for title in header[1:]]
    for label, pattern in groups:
        lines.append(f"   * - {label}")
        for corner in ("SS", "FF"):
            for value in group_figures(corners[corner], pattern, direction):
                lines.append(f"     - {value:.1f} ps")
    return lines


def main():
    folder = os.environ["BOUNDARY_CHECK_DIR"]
    corners = {corner: read_ports(os.path.join(folder, f"flat.{corner}.ports")) for corner in ("SS", "FF")}
    lines = [f".. Written by flow/boundary_table.py from {folder}.", ""]
    lines += table(["Inputs", "Setup, SS", "Hold, SS", "Setup, FF", "Hold, FF"], INPUT_GROUPS, corners, "input")
    lines.append("")
    lines += table(["Outputs, clock to output", "Latest, SS", "Earliest, SS", "Latest, FF", "Earliest, FF"],
                   OUTPUT_GROUPS, corners, "output")
    with open(os.environ["BOUNDARY_TABLE_OUT"], "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"wrote {os.environ['BOUNDARY_TABLE_OUT']}")


main()
