# ============================================================================
# compare_wires.py : unchanged nets keep their wires across a metal ECO
# ============================================================================

import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
from wire_paths import wire_boxes

DECODER = odb.dbWireDecoder


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def pins(net):
    names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    names += [bterm.getName() for bterm in net.getBTerms()]
    return tuple(sorted(names))


def split_nets(before, after):
    """Pairs of unchanged nets by name, and the names of the changed ones."""
    after_nets = {net.getName(): net for net in after.getNets()}
    pairs = []
    changed = []
    removed = []
    for net in before.getNets():
        other = after_nets.pop(net.getName(), None)
        if other is None:
            removed.append(net.getName())
        elif not net.isSpecial() and pins(net) != pins(other):
            changed.append(net.getName())
        else:
            pairs.append((net, other))
    return pairs, sorted(changed + list(after_nets)), removed


# ----------------------------------------------------------------------------
# Wire contents
# ----------------------------------------------------------------------------

def wire_steps(net):
    """Every step of a net's wire in order, patches, rules and terminals too."""
    wire = net.getWire()
    if wire is None:
        return []
    steps = []
    decoder = DECODER()
    decoder.begin(wire)
    while (opcode := decoder.next()) != DECODER.END_DECODE:
        if opcode == DECODER.PATH:
            steps.append(("path", decoder.getLayer().getName(), str(decoder.getWireType())))
        elif opcode == DECODER.JUNCTION:
            steps.append(("junction", decoder.getLayer().getName(), decoder.getJunctionValue()))
        elif opcode == DECODER.SHORT:
            steps.append(("short", decoder.getLayer().getName(), decoder.getJunctionValue()))
        elif opcode == DECODER.VWIRE:
            steps.append(("vwire", decoder.getLayer().getName(), decoder.getJunctionValue()))
        elif opcode == DECODER.POINT:
            steps.append(("point", *decoder.getPoint()))
        elif opcode == DECODER.POINT_EXT:
            steps.append(("point", *decoder.getPoint_ext()))
        elif opcode == DECODER.TECH_VIA:
            steps.append(("via", decoder.getTechVia().getName()))
        elif opcode == DECODER.VIA:
            steps.append(("via", decoder.getVia().getName()))
        elif opcode == DECODER.RECT:
            # A patch's offsets are the four data words from its opcode on.
            index = decoder.getJunctionId()
            steps.append(("rect", *(wire.getData(index + offset) for offset in range(4))))
        elif opcode == DECODER.RULE:
            steps.append(("rule", decoder.getRule().getName()))
        elif opcode == DECODER.ITERM:
            iterm = decoder.getITerm()
            steps.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == DECODER.BTERM:
            steps.append(("bterm", decoder.getBTerm().getName()))
        else:
            steps.append(("opcode", opcode))
    return steps


def boxes_of(net):
    if net.getWire() is None:
        return []
    return [(layer.getName(), *box) for layer, *box in wire_boxes(net.getWire())]


def special_boxes(net):
    boxes = collections.Counter()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                key = ("via", via.getName() if via else "")
            else:
                key = (box.getTechLayer().getName(), str(box.getWireShapeType()))
            boxes[key + (box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return boxes


def describe(before, after):
    old = collections.Counter(before)
    new = collections.Counter(after)
    lost = old - new
    gained = new - old
    parts = []
    if lost:
        parts.append(f"{sum(lost.values())} lost, first {min(lost)}")
    if gained:
        parts.append(f"{sum(gained.values())} gained, first {min(gained)}")
    return "; ".join(parts) or "same shapes in another order"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="stepping-A routed database")
    parser.add_argument("--after", required=True, help="stepping-B routed database")
    parser.add_argument("--report", help="file for the changed nets and the differences")
    args = parser.parse_args()

    pairs, changed, removed = split_nets(load(args.before), load(args.after))
    differing = [(name, "net removed") for name in removed]
    compared = 0
    steps = 0
    for old, new in pairs:
        name = old.getName()
        if old.isSpecial() != new.isSpecial():
            differing.append((name, "special flag changed"))
            continue
        if old.isSpecial():
            if special_boxes(old) != special_boxes(new):
                differing.append((name, describe(special_boxes(old), special_boxes(new))))
        else:
            old_steps = wire_steps(old)
            new_steps = wire_steps(new)
            steps += len(old_steps)
            rule_old = old.getNonDefaultRule()
            rule_new = new.getNonDefaultRule()
            if (rule_old and rule_old.getName()) != (rule_new and rule_new.getName()):
                differing.append((name, "routing rule changed"))
            elif old_steps != new_steps:
                differing.append((name, describe(boxes_of(old), boxes_of(new))))
        compared += 1

    report = [
        f"changed nets, routed again ({len(changed)}): {' '.join(changed)}",
        f"unchanged nets compared: {compared} ({steps} wire steps of routed nets)",
    ]
    report += [f"DIFFERS {name}: {difference}" for name, difference in differing]
    report.append(f"unchanged nets that differ: {len(differing)}")
    if compared == 0:
        report.append("FAIL: no net was compared")
    elif differing:
        report.append("FAIL: unchanged nets differ in their wires")
    else:
        report.append("PASS: every unchanged net keeps its wires")
    text = "\n".join(report)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 0 if report[-1].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
