# ============================================================================
# compare_wires.py : unchanged nets keep their wires across a metal ECO
# ============================================================================

import argparse
import collections
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def pins(net):
    names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    names += [bterm.getName() for bterm in net.getBTerms()]
    return tuple(sorted(names))


def via_name(shape):
    via = shape.getTechVia() or shape.getVia()
    return via.getName() if via else ""


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return collections.Counter()
    shapes = collections.Counter()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            layer = item.layer.getName() if item.layer else ""
            shapes[(layer, via_name(shape) if shape.isVia() else "",
                    shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1
    return shapes


def special_shapes(net):
    shapes = collections.Counter()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                key = ("via", via.getName() if via else "")
            else:
                key = (box.getTechLayer().getName(), str(box.getWireShapeType()))
            shapes[key + (box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


def describe(before, after):
    lost = before - after
    gained = after - before
    parts = []
    if lost:
        parts.append(f"{sum(lost.values())} shapes lost, first {min(lost)}")
    if gained:
        parts.append(f"{sum(gained.values())} shapes gained, first {min(gained)}")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="stepping A routed database")
    parser.add_argument("--after", required=True, help="stepping B routed database")
    parser.add_argument("--report", help="file for the list of changed nets and differences")
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    report = []

    # Changed nets are those whose pins differ, and the new ones
    after_nets = {net.getName(): net for net in after.getNets()}
    changed = []
    differing = []
    checked = 0
    shapes = 0
    for net in before.getNets():
        name = net.getName()
        other = after_nets.pop(name, None)
        if other is None:
            differing.append((name, "net removed"))
            continue
        if net.isSpecial() != other.isSpecial():
            differing.append((name, "special flag changed"))
            continue
        if net.isSpecial():
            old, new = special_shapes(net), special_shapes(other)
        else:
            if pins(net) != pins(other):
                changed.append(name)
                continue
            old, new = wire_shapes(net), wire_shapes(other)
        checked += 1
        shapes += sum(old.values())
        if old != new:
            differing.append((name, describe(old, new)))
    changed += sorted(after_nets)

    report.append(f"changed nets ({len(changed)}, routed again): {' '.join(sorted(changed))}")
    report.append(f"unchanged nets compared: {checked}, {shapes} shapes")
    for name, difference in differing:
        report.append(f"DIFFERS {name}: {difference}")
    report.append(f"differing unchanged nets: {len(differing)}")
    text = "\n".join(report)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")

    if checked == 0:
        print("FAIL: no net was compared")
        return 1
    if differing:
        print("FAIL: unchanged nets differ in their wires")
        return 1
    print("PASS: every unchanged net keeps its wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
