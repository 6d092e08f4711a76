# ============================================================================
# check_changed_nets.py : changed nets connected and clear of clock rules
# ============================================================================

import argparse
import collections
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
from compare_wires import load, split_nets
from wire_paths import wire_boxes

GRID_UM = 2.0


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def opens(net):
    """Pins of a net that its wire does not join to the first pin."""
    pins = [(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
             [(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())) for layer, rect in iterm.getGeometries()])
            for iterm in net.getITerms()]
    pins += [(bterm.getName(), [(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                                for bpin in bterm.getBPins() for box in bpin.getBoxes()])
             for bterm in net.getBTerms()]
    if len(pins) < 2:
        return []
    shapes = [(layer, tuple(box)) for layer, *box in (wire_boxes(net.getWire()) if net.getWire() else [])]
    nodes = shapes + [shape for _, pin_shapes in pins for shape in pin_shapes]
    owner = list(range(len(nodes)))

    def root(index):
        while owner[index] != index:
            owner[index] = owner[owner[index]]
            index = owner[index]
        return index

    # Shapes join on one layer when they touch, and a cut joins the metal
    # above and below it where they overlap.
    for first in range(len(nodes)):
        layer_a, box_a = nodes[first]
        for second in range(first + 1, len(nodes)):
            layer_b, box_b = nodes[second]
            steps = abs(layer_a.getNumber() - layer_b.getNumber())
            joined = steps == 0 or (steps == 1 and "CUT" in (layer_a.getType(), layer_b.getType()))
            if joined and touch(box_a, box_b):
                owner[root(first)] = root(second)

    start = len(shapes)
    groups = []
    for name, pin_shapes in pins:
        groups.append((name, {root(index) for index in range(start, start + len(pin_shapes))}))
        start += len(pin_shapes)
    first_name, first_roots = groups[0]
    return [name for name, roots in groups[1:] if not roots & first_roots]


# ----------------------------------------------------------------------------
# Spacing to the clock nets
# ----------------------------------------------------------------------------

def rule_shapes(block, grid):
    """Wire shapes of every net with a routing rule, by layer and grid cell."""
    cells = collections.defaultdict(list)
    nets = 0
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or net.getWire() is None:
            continue
        nets += 1
        for layer, *box in wire_boxes(net.getWire()):
            layer_rule = rule.getLayerRule(layer) if layer.getType() == "ROUTING" else None
            if layer_rule is None:
                continue
            for column in range(box[0] // grid, box[2] // grid + 1):
                for row in range(box[1] // grid, box[3] // grid + 1):
                    cells[layer.getName(), column, row].append((net.getName(), tuple(box), layer_rule.getSpacing()))
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="stepping-A routed database")
    parser.add_argument("--after", required=True, help="stepping-B routed database")
    parser.add_argument("--report", help="file for the figures and the failures")
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    _, changed, _ = split_nets(before, after)
    scale = after.getDbUnitsPerMicron()
    grid = int(GRID_UM * scale)
    report = []

    # Shapes that stepping A had on the same nets, such as kept pin vias
    old_shapes = set()
    for name in changed:
        net = before.findNet(name)
        if net is not None and net.getWire() is not None:
            old_shapes |= {(layer.getName(), *box) for layer, *box in wire_boxes(net.getWire())}

    open_pins = 0
    cells, rule_nets = rule_shapes(after, grid)
    closest = {}
    too_close = []
    kept_close = 0
    for name in changed:
        net = after.findNet(name)
        for pin in opens(net):
            report.append(f"OPEN {name}: {pin} is not joined to the rest of the net")
            open_pins += 1
        if net.getWire() is None:
            continue
        for layer, *box in wire_boxes(net.getWire()):
            if layer.getType() != "ROUTING":
                continue
            seen = set()
            for column in range(box[0] // grid - 1, box[2] // grid + 2):
                for row in range(box[1] // grid - 1, box[3] // grid + 2):
                    for clock, clock_box, spacing in cells.get((layer.getName(), column, row), []):
                        if (clock, clock_box) in seen:
                            continue
                        seen.add((clock, clock_box))
                        distance = gap(box, clock_box)
                        margin = distance - spacing
                        if layer.getName() not in closest or margin < closest[layer.getName()][0]:
                            closest[layer.getName()] = (margin, distance, spacing)
                        if distance < spacing:
                            if (layer.getName(), *box) in old_shapes:
                                kept_close += 1
                                report.append(f"KEPT {name} {layer.getName()} {box}: {distance / scale * 1000:.0f} nm "
                                              f"from {clock}, a stepping-A shape")
                            else:
                                too_close.append(name)
                                report.append(f"CLOSE {name} {layer.getName()} {box}: {distance / scale * 1000:.0f} nm "
                                              f"from {clock}, rule {spacing / scale * 1000:.0f} nm")

    header = [
        f"changed nets: {len(changed)}, open pins: {open_pins}",
        f"nets with a routing rule: {rule_nets}",
    ]
    for layer in sorted(closest):
        margin, distance, spacing = closest[layer]
        header.append(f"closest on {layer}: {distance / scale * 1000:.0f} nm against a rule of "
                      f"{spacing / scale * 1000:.0f} nm")
    header.append(f"new shapes closer than the rule: {len(too_close)}, kept stepping-A shapes: {kept_close}")
    if not changed or rule_nets == 0:
        verdict = "FAIL: no changed net or no net with a routing rule to check"
    elif open_pins or too_close:
        verdict = "FAIL: changed nets are open or break the clock nets' spacing rule"
    else:
        verdict = "PASS: every changed net is joined and clear of the clock nets' spacing rule"
    text = "\n".join(header + report + [verdict])
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
