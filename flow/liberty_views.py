#!/usr/bin/env python3
"""Bellbird-DWC max and min Liberty views"""

import re
import sys

TABLES = {
    "cell_rise": ("arrival", "rise"),
    "cell_fall": ("arrival", "fall"),
    "rise_transition": ("slew", "rise"),
    "fall_transition": ("slew", "fall"),
}


# total load at which the output buffer's tables end, in fF
DRIVER_LIMIT = 92.16


def fail(message):
    sys.exit(f"liberty_views: {message}")


def read_table(path):
    """{(port, delay, transition): {load: (arrival, slew)}}"""
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line {line!r}")
            port, delay, transition, load, arrival, slew = fields
            try:
                figures.setdefault((port, delay, transition), {})[float(load)] = (float(arrival), float(slew))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line!r}")
    return figures


def load_axis(figures):
    """The loads that every output was measured at"""
    axes = {tuple(sorted(loads)) for loads in figures.values()}
    if len(axes) != 1:
        fail(f"the outputs were measured at {len(axes)} different sets of loads")
    return list(axes.pop())


def index_line(line, axis):
    indent = line[: len(line) - len(line.lstrip())]
    return indent + 'index_1("' + ", ".join(f"{load:.5f}" for load in axis) + '");\n'


def rewrite(lines, figures, delay, corner):
    """The base model's lines with each output's clock-to-output arc rewritten.

    The measured tables include the block's own output wire, so an output
    pin's capacitance is set to zero, and the chip's load at the pin indexes
    the table up to the pin's max_capacitance.
    """
    out = []
    pin = None
    direction = None
    in_edge_arc = False
    table = None
    index = None
    rewritten = set()
    axis = load_axis(figures)
    in_template = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("lu_table_template("):
            in_template = True
        if in_template and stripped.startswith("variable_1") and "total_output_net_capacitance" not in stripped:
            fail(f"a table template has the axis {stripped!r}")
        if in_template and stripped.startswith("index_1("):
            line = index_line(line, axis)
            in_template = False
        match = re.match(r'(pin|bus)\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else "bus " + match.group(2)
            direction, in_edge_arc, table = None, False, None
        match = re.match(r"direction\s*:\s*(\w+);", stripped)
        if match and pin is not None:
            direction = match.group(1)
        if stripped.startswith("library (") and pin is None:
            suffix = "" if delay == "max" else "_min"
            line = f"library (bellbird_dwc_{corner}{suffix}) {{\n"
        if stripped.startswith("comment") and pin is None:
            line = (f'  comment : "Bellbird-DWC at {corner}, {"latest" if delay == "max" else "earliest"} '
                    'clock-to-output; written by flow/write_views.tcl and flow/liberty_views.py";\n')
        if direction == "output" and re.match(r"capacitance\s*:", stripped) and not pin.startswith("bus "):
            own = float(stripped.split(":")[1].strip(" ;"))
            if own + axis[-1] > DRIVER_LIMIT:
                fail(f"output {pin} has {own} fF of its own, which leaves less than {axis[-1]} fF for the chip")
            indent = line[: len(line) - len(line.lstrip())]
            line = f"{indent}capacitance : 0;\n{indent}max_capacitance : {axis[-1]:.5f};\n"
        if stripped.startswith("timing_type"):
            in_edge_arc = direction == "output" and "rising_edge" in stripped
            if direction == "output" and not in_edge_arc:
                fail(f"output {pin} has an arc of type {stripped!r}, which is not rewritten")
        match = re.match(r"(\w+)\(template_\d+\)\s*\{", stripped)
        if match and in_edge_arc:
            table = match.group(1)
            if table not in TABLES:
                fail(f"output {pin} has an unknown table {table}")
        if stripped.startswith("index_1(") and table:
            index = axis
            line = index_line(line, axis)
        match = re.match(r'values\("([^"]+)"\);', stripped)
        if match and table:
            kind, transition = TABLES[table]
            key = (pin, delay, transition)
            if key not in figures:
                fail(f"no measured figures for {key}")
            measured = figures[key]
            values = []
            for load in index:
                if load not in measured:
                    fail(f"no figure for {key} at {load} fF")
                arrival, slew = measured[load]
                values.append(arrival if kind == "arrival" else slew)
            indent = line[: len(line) - len(line.lstrip())]
            line = indent + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");\n'
            rewritten.add((pin, table))
            table = None
        out.append(line)
    ports = {key[0] for key in figures}
    for port in ports:
        for table in TABLES:
            if (port, table) not in rewritten:
                fail(f"the base model has no {table} table for output {port}")
    return out, len(rewritten)


def sort_timing_groups(lines):
    """The lines with each pin's timing groups in the order of their related
    pin and type.

    OpenSTA writes the groups of a pin with arcs to two clocks in an order
    that changes from run to run, and the views are compared line by line
    with the committed ones.
    """
    out = []
    groups = []
    group = None
    depth = 0
    for line in lines:
        stripped = line.strip()
        if group is None and stripped == "timing() {":
            group = [line]
            depth = 1
            continue
        if group is not None:
            group.append(line)
            depth += stripped.count("{") - stripped.count("}")
            if depth == 0:
                groups.append(group)
                group = None
            continue
        if groups:
            out.extend(line for found in sorted(groups, key=group_key) for line in found)
            groups = []
        out.append(line)
    if group is not None or groups:
        fail("a timing group is not closed")
    return out


def group_key(group):
    related = ""
    kind = ""
    for line in group:
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
    return (related, kind, "".join(group))


def main():
    if len(sys.argv) != 6:
        fail("usage: liberty_views.py BASE_LIB TABLE CORNER MAX_LIB MIN_LIB")
    base, table, corner, max_lib, min_lib = sys.argv[1:]
    with open(base) as file:
        lines = file.readlines()
    figures = read_table(table)
    if not figures:
        fail(f"{table} holds no figures")
    for delay, path in (("max", max_lib), ("min", min_lib)):
        out, count = rewrite(lines, figures, delay, corner)
        out = sort_timing_groups(out)
        with open(path, "w") as file:
            file.writelines(out)
        print(f"liberty_views: wrote {path}, {count} clock-to-output tables from the block's {delay} timing")


if __name__ == "__main__":
    main()
