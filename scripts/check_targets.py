# ============================================================================
# check_targets.py : floorplan and scan targets of a placed level
# ============================================================================
#
# Run inside OpenROAD:
#   openroad -python -exit scripts/check_targets.py -- --level lane \
#     --odb PLACED.odb --synth 1_synth.odb --config flow/lane/config.mk

import argparse
import re
import sys
from pathlib import Path

import odb

# ----------------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------------

UTILIZATION = {"lane": 54.0, "accum": 46.0}
UTILIZATION_TOLERANCE = 3.0
TOP_LAYER = {"lane": "M5", "accum": "M6", "pambiche": "M7"}
MAX_CHAIN = 1600

# Own chains: scan_in bit and clock port
CHAINS = {
    "lane": {bit: "clk" for bit in range(6)},
    "accum": {bit: "clk" for bit in range(4)},
    "pambiche": {0: "clk", 1: "clk", 2: "clk", 3: "pclk"},
}

# Ports and the die edge they must leave from
PIN_SIDES = {
    "pambiche": [
        (r"s_axis_", "west"), (r"m_axis_", "east"), (r"p[a-z]+\b|p[a-z]+\[", "north"),
        (r"irq$", "north"), (r"clk$", "north"), (r"rst_n$", "north"),
        (r"scan_", "south"), (r"test_mode$", "south"),
    ],
    "lane": [(r"win_", "west"), (r"run$", "west"), (r"lane_id", "west"), (r"ctb_", "east")],
    "accum": [(r"ctb[0-3]_", "west"), (r"vox_", "east")],
}

# Register file macros have all their pins on the west edge of the master
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def passed(text):
    print(f"ok   {text}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def load(path):
    if not Path(path).is_file():
        sys.exit(f"check_targets.py: cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_targets.py: {path} holds no design")
    return chip.getBlock()


def setting(config, name, level=None):
    """A variable of the level's flow settings, following include lines."""
    text = Path(config).read_text()
    found = re.findall(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", text, re.M)
    if found:
        return found[-1]
    root = Path(config).resolve().parents[2]
    level = level or Path(config).resolve().parent.name
    for include in re.findall(r"^\s*-?include\s+(\S+)", text, re.M):
        include = include.replace("$(PAMBICHE_ROOT)", str(root))
        include = include.replace("$(FLOORPLAN)", str(root / "build" / level / "floorplan"))
        path = Path(include)
        if path.is_file():
            value = setting(path, name, level)
            if value:
                return value
    return None


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return um(block, box.xMax() - box.xMin()) * um(block, box.yMax() - box.yMin())


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def is_cell(inst):
    master = inst.getMaster()
    return master.getType().startswith("CORE") and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# ----------------------------------------------------------------------------
# Utilization by the specification's definition
# ----------------------------------------------------------------------------

def check_utilization(level, placed, synth):
    if level not in UTILIZATION:
        passed(f"utilization: the specification sets no starting target for {level}")
        return
    cells = sum(um(synth, inst.getMaster().getWidth()) * um(synth, inst.getMaster().getHeight())
                for inst in synth.getInsts() if is_cell(inst))
    free = area(placed, placed.getCoreArea()) - sum(area(placed, inst.getBBox()) for inst in placed.getInsts() if is_macro(inst))
    value = 100 * cells / free
    target = UTILIZATION[level]
    text = f"utilization {value:.1f}% ({cells:.0f} um2 of cells over {free:.0f} um2), target {target:g}% +- {UTILIZATION_TOLERANCE:g}"
    (passed if abs(value - target) <= UTILIZATION_TOLERANCE else fail)(text)


# ----------------------------------------------------------------------------
# Keep-outs around macros
# ----------------------------------------------------------------------------

def check_keepouts(level, block, config, legal=True):
    halo_x = float(setting(config, "MACRO_ROWS_HALO_X") or 0)
    halo_y = float(setting(config, "MACRO_ROWS_HALO_Y") or 0)
    if halo_x <= 0 or halo_y <= 0:
        fail(f"keep-out: {config} sets no MACRO_ROWS_HALO_X and _Y")
        return
    scale = block.getDbUnitsPerMicron()
    grow_x, grow_y = round(halo_x * scale), round(halo_y * scale)
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    rows = list(block.getRows())
    # Global placement is not legalised and overlaps the keep-outs, so there
    # only the rows are judged.
    cells = [inst for inst in block.getInsts() if is_cell(inst) and inst.isPlaced()] if legal else []
    bad = 0
    for macro in macros:
        box = macro.getBBox()
        x0, y0, x1, y1 = box.xMin() - grow_x, box.yMin() - grow_y, box.xMax() + grow_x, box.yMax() + grow_y
        for row in rows:
            other = row.getBBox()
            if other.xMin() < x1 and other.xMax() > x0 and other.yMin() < y1 and other.yMax() > y0:
                fail(f"keep-out: row {row.getName()} lies within {halo_x:g} x {halo_y:g} um of {macro.getName()}")
                bad += 1
                break
        for cell in cells:
            other = cell.getBBox()
            if other.xMin() < x1 and other.xMax() > x0 and other.yMin() < y1 and other.yMax() > y0:
                fail(f"keep-out: {cell.getName()} lies within the keep-out of {macro.getName()}")
                bad += 1
                break
    if not bad:
        what = "" if legal else " of rows (cells not judged before legalisation)"
        passed(f"keep-out: {halo_x:g} x {halo_y:g} um clear{what} around {len(macros)} macros")


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

def edge_of(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(level, block):
    rules = [(re.compile(pattern), side) for pattern, side in PIN_SIDES[level]]
    seen = {side: 0 for _, side in rules}
    bad = 0
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        side = next((side for pattern, side in rules if pattern.match(name)), None)
        if side is None:
            continue
        pins = list(port.getBPins())
        if not pins:
            fail(f"pins: {name} is not placed")
            bad += 1
            continue
        actual = edge_of(block, pins[0].getBBox())
        seen[side] += 1
        if actual != side:
            fail(f"pins: {name} is on the {actual} edge, not the {side}")
            bad += 1
    for pattern, side in PIN_SIDES[level]:
        if not any(rule.match(port.getName()) for port in block.getBTerms() for rule in [re.compile(pattern)]):
            fail(f"pins: no port matches {pattern}")
            bad += 1
    if not bad:
        passed(f"pins: {sum(seen.values())} ports on their edges")


# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

def check_orientation(level, block):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    files = [inst for inst in macros if inst.getMaster().getName().startswith("fakeregfile")]
    bad = 0

    # Partitions at the top keep their pin sides: window bus west, outputs east
    for inst in macros:
        if inst.getMaster().getName() in ("lane", "accum") and inst.getOrient() != "R0":
            fail(f"orientation: {inst.getName()} is {inst.getOrient()}, not R0")
            bad += 1

    for inst in files:
        orient = inst.getOrient()
        if orient not in PIN_EDGE:
            fail(f"orientation: {inst.getName()} is {orient}, not upright")
            bad += 1
            continue
        box = inst.getBBox()
        facing = PIN_EDGE[orient]
        core = block.getCoreArea()
        if level == "pambiche":
            # The table's pin edge faces the logic, never the core edge
            edge = box.xMin() - core.xMin() if facing == "west" else core.xMax() - box.xMax()
            if edge < um_to_dbu(block, 1.0):
                fail(f"orientation: {inst.getName()} ({orient}) turns its pins to the core edge")
                bad += 1
            continue
        # A facing partner: opposite pin edge, overlapping rows, pin edges toward each other
        partner = None
        for other in files:
            if other is inst or PIN_EDGE.get(other.getOrient()) in (None, facing):
                continue
            other_box = other.getBBox()
            if other_box.yMin() >= box.yMax() or other_box.yMax() <= box.yMin():
                continue
            if facing == "west" and other_box.xMax() <= box.xMin():
                gap = box.xMin() - other_box.xMax()
            elif facing == "east" and other_box.xMin() >= box.xMax():
                gap = other_box.xMin() - box.xMax()
            else:
                continue
            if partner is None or gap < partner[0]:
                partner = (gap, other)
        if partner is None:
            fail(f"orientation: {inst.getName()} ({orient}) has no macro facing its pin edge")
            bad += 1
            continue
        between = [other for other in files if other is not inst and other is not partner[1]
                   and other.getBBox().yMin() < box.yMax() and other.getBBox().yMax() > box.yMin()
                   and min(box.xMin(), partner[1].getBBox().xMin()) < other.getBBox().xMin()
                   < max(box.xMax(), partner[1].getBBox().xMax()) - other.getBBox().getDX()]
        if between:
            fail(f"orientation: {between[0].getName()} stands between {inst.getName()} and its partner")
            bad += 1
    if not bad:
        passed(f"orientation: {len(files)} register files upright in facing pairs" if level != "pambiche"
               else f"orientation: partitions R0, {len(files)} table macro facing the logic")


def um_to_dbu(block, value):
    return round(value * block.getDbUnitsPerMicron())


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_root(block, net, depth=0):
    """The port that a clock net comes from, through buffers, inverters and clock gates."""
    if net is None or depth > 64:
        return None
    ports = [port.getName() for port in net.getBTerms() if port.getIoType() == "INPUT"]
    if ports:
        return ports[0]
    driver = driver_of(net)
    if driver is None:
        return None
    inst = driver.getInst()
    name = inst.getMaster().getName()
    source = "CLK" if name.startswith("ICG") else "A"
    term = inst.findITerm(source)
    return clock_root(block, term.getNet() if term else None, depth + 1)


def next_flops(net, depth=0):
    """Scan flops whose SI the net reaches, through buffers and inverters."""
    found, outputs = [], []
    if net is None or depth > 16:
        return found, outputs
    outputs += [port.getName() for port in net.getBTerms() if port.getIoType() == "OUTPUT"]
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if is_scan_flop(inst) and pin == "SI":
            found.append(inst)
        elif not is_scan_flop(inst) and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            out = inst.findITerm("Y")
            more, ports = next_flops(out.getNet() if out else None, depth + 1)
            found += more
            outputs += ports
    return found, outputs


def check_chains(level, block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    on_chain = set()
    bad = 0
    for bit, clock in CHAINS[level].items():
        port = block.findBTerm(f"scan_in[{bit}]")
        if port is None or port.getNet() is None:
            fail(f"chains: scan_in[{bit}] is missing or unconnected")
            bad += 1
            continue
        chain, clocks, end = [], set(), None
        current, ports = next_flops(port.getNet())
        while current:
            if len(current) != 1:
                fail(f"chains: scan_in[{bit}] forks into {len(current)} scan inputs")
                bad += 1
                break
            flop = current[0]
            if flop.getName() in on_chain:
                fail(f"chains: {flop.getName()} is on two chains or a loop")
                bad += 1
                break
            on_chain.add(flop.getName())
            chain.append(flop)
            clocks.add(clock_root(block, flop.findITerm("CLK").getNet()))
            output = flop.findITerm("QN") or flop.findITerm("Q")
            current, ports = next_flops(output.getNet() if output else None)
        end = ports[0] if ports else None
        if not chain:
            fail(f"chains: scan_in[{bit}] reaches no scan flop")
            bad += 1
            continue
        if end != f"scan_out[{bit}]":
            fail(f"chains: chain {bit} ends at {end or 'nothing'}, not scan_out[{bit}]")
            bad += 1
        if len(chain) > MAX_CHAIN:
            fail(f"chains: chain {bit} has {len(chain)} flops, over {MAX_CHAIN}")
            bad += 1
        if clocks != {clock}:
            fail(f"chains: chain {bit} is clocked from {sorted(str(name) for name in clocks)}, not {clock} alone")
            bad += 1
        print(f"     chain {bit}: {len(chain)} flops on {clock}")
    loose = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    if loose:
        fail(f"chains: {len(loose)} scan flops are on no chain, such as {loose[0]}")
        bad += 1
    if not bad:
        passed(f"chains: {len(CHAINS[level])} chains hold all {len(flops)} scan flops")


# ----------------------------------------------------------------------------
# Routing layers of the flow settings
# ----------------------------------------------------------------------------

def check_layers(level, config):
    top = setting(config, "MAX_ROUTING_LAYER")
    bottom = setting(config, "MIN_ROUTING_LAYER")
    text = f"layers: {config} routes {bottom} to {top}, the specification's M2 to {TOP_LAYER[level]}"
    (passed if top == TOP_LAYER[level] and bottom == "M2" else fail)(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth", required=True, help="synthesised database (1_synth.odb)")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--global-placement", action="store_true", help="the database is not legalised")
    args = parser.parse_args(arguments)

    if not Path(args.config).is_file():
        sys.exit(f"check_targets.py: cannot read {args.config}")
    placed = load(args.odb)
    synth = load(args.synth)
    if placed.getName() != args.level:
        sys.exit(f"check_targets.py: {args.odb} holds {placed.getName()}, not {args.level}")

    print(f"Targets of {args.level} in {args.odb}")
    check_utilization(args.level, placed, synth)
    check_keepouts(args.level, placed, args.config, legal=not args.global_placement)
    check_pins(args.level, placed)
    check_orientation(args.level, placed)
    check_chains(args.level, placed)
    check_layers(args.level, args.config)

    print(f"TARGETS {'FAIL' if failures else 'PASS'} {args.level}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
