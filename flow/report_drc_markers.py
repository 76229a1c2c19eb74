"""Classes of the detailed router's own DRC markers on a routed database.

Reads the router's marker report (detailed_route -output_drc) and the
database written after that routing, and counts the markers by type, layer
and the kind of each net that a marker names: supply, clock net under one
of the clock tree's non-default rules, other clock net, or signal.

For each signal or clock net that a marker names, it also tells whether a
shape of that net in the database (its wires, vias and pins) touches the
marker's box, in this database and, when REFERENCE_ODB is given, in that
one too (the database before the routing): a wire or via, or only a
pin's bounding box, or nothing.

For spacing markers on a clock net under a non-default rule, it counts the
marker's thinner side against the layer's default spacing and the rule's
spacing; for a marker between two parallel shapes that side is their gap.

Run: openroad -python -no_init -exit flow/report_drc_markers.py, with
ROUTED_ODB, DRC_REPORT, MARKER_REPORT and optionally REFERENCE_ODB set.
A marker that the parser does not read, or a net that the database does
not hold, stops the report with exit status 1.
"""

import collections
import os
import re
import sys

import odb

MARKER = re.compile(
    r"^([^\n]+)\n\s+srcs: ([^\n]*)\n\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
    r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$")


def fail(message):
    print(f"report_drc_markers: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"database {path} not read")
    return database, database.getChip().getBlock()


def net_boxes(net):
    """Boxes of a net's wires and vias, and of its pins, in database units."""
    boxes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape.getBox()
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pins.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes, pins


def overlaps(boxes, box):
    x0, y0, x1, y1 = box
    return any(a <= x1 and c >= x0 and b <= y1 and d >= y0 for a, b, c, d in boxes)


def touches(shapes, box):
    """wire, if a wire or via of the net touches the box; else pin, if a
    pin's bounding box does; else clear; absent without the net."""
    if shapes is None:
        return "absent"
    wires, pins = shapes
    if overlaps(wires, box):
        return "wire"
    if overlaps(pins, box):
        return "pin"
    return "clear"


def net_kind(net):
    kind = net.getSigType()
    if kind in ("POWER", "GROUND"):
        return "supply"
    if kind == "CLOCK":
        return "clock_ndr" if net.getNonDefaultRule() is not None else "clock"
    return "signal"


def main():
    routed_path = os.environ["ROUTED_ODB"]
    report_path = os.environ["DRC_REPORT"]
    reference_path = os.environ.get("REFERENCE_ODB", "")
    _, block = load(routed_path)
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    reference = load(reference_path)[1] if reference_path else None
    cache = {}

    def boxes_of(which, name):
        key = (which, name)
        if key not in cache:
            source = block if which == "routed" else reference
            net = source.findNet(name)
            cache[key] = None if net is None else net_boxes(net)
        return cache[key]

    with open(report_path) as handle:
        parts = handle.read().split("violation type: ")
    if parts[0].strip():
        fail(f"text before the first marker in {report_path}")
    counts = collections.Counter()
    gaps = collections.Counter()
    presence = collections.Counter()
    ndr_markers = 0
    for number, text in enumerate(parts[1:], 1):
        match = MARKER.match(text)
        if not match:
            fail(f"marker {number} not read: {text[:200]!r}")
        kind, sources, x0, y0, x1, y1, layer_name = match.groups()
        box = tuple(round(float(v) * dbu) for v in (x0, y0, x1, y1))
        kinds = []
        ndr = None
        for source in sources.split():
            if source.startswith("net:"):
                name = source[4:]
                net = block.findNet(name)
                if net is None:
                    fail(f"net {name} of marker {number} not in {routed_path}")
                net_class = net_kind(net)
                kinds.append(net_class)
                if net_class == "clock_ndr":
                    ndr = net.getNonDefaultRule()
                if net_class != "supply":
                    here = touches(boxes_of("routed", name), box)
                    if reference is not None:
                        there = touches(boxes_of("reference", name), box)
                        presence[(kind, here, there)] += 1
                    else:
                        presence[(kind, here, "-")] += 1
            elif source.startswith("inst:"):
                kinds.append("cell")
            else:
                fail(f"source {source} of marker {number} not read")
        kinds = "+".join(sorted(kinds))
        counts[(kind, layer_name, kinds)] += 1
        if "clock_ndr" in kinds:
            ndr_markers += 1
        if kind == "Metal Spacing" and ndr is not None:
            layer = tech.findLayer(layer_name)
            rule = ndr.getLayerRule(layer)
            thin = min(box[2] - box[0], box[3] - box[1])
            default = layer.getSpacing()
            if rule is None:
                spacing, verdict = "-", "no rule on the layer"
            else:
                spacing = rule.getSpacing()
                if thin >= spacing:
                    verdict = "at least the rule's spacing"
                elif thin >= default:
                    verdict = "at least the default spacing, under the rule's"
                else:
                    verdict = "under the default spacing"
            gaps[(layer_name, default, spacing, verdict)] += 1

    total = len(parts) - 1
    lines = [f"Detailed router markers: {total}, from {report_path}",
             f"Database: {routed_path}",
             f"Reference database: {reference_path or 'none'}", "",
             f"{'type':24} {'layer':6} {'nets':28} {'count':>6}"]
    for (kind, layer, kinds), count in sorted(counts.items()):
        lines.append(f"{kind:24} {layer:6} {kinds:28} {count:6d}")
    lines += ["", f"{ndr_markers:6d} markers name a clock net under a non-default rule",
              f"{total - ndr_markers:6d} markers name none", "",
              "Signal and clock nets named by a marker: what of the net touches the marker's box",
              "(wire: a wire or via; pin: only a pin's bounding box; clear: nothing)?",
              f"{'type':24} {'database':10} {'reference':10} {'count':>6}"]
    for (kind, here, there), count in sorted(presence.items()):
        lines.append(f"{kind:24} {here:10} {there:10} {count:6d}")
    lines += ["", "Metal spacing markers on a clock net under a non-default rule, "
              f"by the marker's thinner side (database units, {dbu} a micron):",
              f"{'layer':6} {'default':>8} {'rule':>8}  {'class':48} {'count':>6}"]
    for (layer, default, spacing, verdict), count in sorted(gaps.items()):
        lines.append(f"{layer:6} {default:8} {spacing!s:>8}  {verdict:48} {count:6d}")
    with open(os.environ["MARKER_REPORT"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"report_drc_markers: {total} markers classed in {os.environ['MARKER_REPORT']}")


main()
