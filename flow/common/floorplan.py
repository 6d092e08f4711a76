# ============================================================================
# floorplan.py : partition outline, macros, pins and power grid
# ============================================================================

import argparse
import math
import os
import re

import odb

# ----------------------------------------------------------------------------
# Kit geometry (um)
# ----------------------------------------------------------------------------

SITE_WIDTH  = 0.054
ROW_HEIGHT  = 0.27
M4_PITCH    = 0.048
DIE_MARGIN  = 1.08          # 20 sites, 4 rows
TAP_ROW_MIN = 14.0          # shorter rows beside a macro get no tap

# The lane's first global route overflowed where nets crossed its bank rows
# flush with the core edge, about 50 a bank. Sixteen rows give each corridor
# about 150 horizontal tracks on M2 and M4 after the layer adjustment.
LANE_CORRIDOR = 16 * ROW_HEIGHT

# ----------------------------------------------------------------------------
# Channel sizing
# ----------------------------------------------------------------------------

# Each macro signal pin is served by about one register or buffer (0.35 um2
# with its wiring share) in the channel, filled to half, and every channel
# also keeps room for the hold buffers of its macro inputs.
PIN_CELL_AREA    = 0.35
CHANNEL_FILL     = 0.5
HOLD_BUFFER_AREA = 50.0

# ----------------------------------------------------------------------------
# Accumulation band and bank channels
# ----------------------------------------------------------------------------

# Share of the placed logic that stands in the bank channels. Gates lose their
# module in flat synthesis, so it is measured on a placement: 1,003 of
# 1,825 um2 in the second floorplan, the rest in the band between the rows.
BANK_LOGIC_SHARE = 0.55

# The io placer keeps two tracks between pins, on M4 and M6. The band's pin
# region is widened over the macro rows until the contribution pins take at
# most PIN_SLOT_FILL of its slots.
PIN_SLOTS_PER_UM = 1 / (2 * 0.048) + 1 / (2 * 0.064)
PIN_SLOT_FILL    = 0.5

# The contribution pins, their registers and the registers' hold buffers
# filled the band's west end to 85 to 97% on the first clock tree database
# at 46%, and global routing there did not converge after the hold repair.
# The macro rows therefore stand WEST_STRIP um east of the core edge, so
# that logic rows run along the whole west edge beside the pins.
WEST_STRIP = 3.24

# ----------------------------------------------------------------------------
# Plan of each level
# ----------------------------------------------------------------------------

LEVELS = {
    "lane": {
        "utilization": 0.54,
        "aspect":      81.0 / 88.0,       # height over width
        "macro":       "fakeregfile_128x64",
        "halo":        (1.08, 0.54),
        "pins": [
            ("left",   ["win_*", "clk", "rst_n", "run", "lane_id*"]),
            ("right",  ["ctb_*"]),
            ("bottom", ["scan_*", "test_mode"]),
        ],
        "grid": "M5",
    },
    "accum": {
        "utilization": 0.46,
        "banks":       8,
        "macro":       "fakeregfile_128x64",
        "halo":        (0.54, 0.54),
        "pins": [
            ("left_band",  ["ctb0_*", "ctb1_*", "ctb2_*", "ctb3_*"]),
            ("right_band", ["vox_*"]),
            ("top",        ["clk", "rst_n", "run", "ctb_ready", "ovf", "ctb_collision", "fwd"]),
            ("bottom",     ["scan_*", "test_mode"]),
        ],
        "grid": "M6",
    },
}


def snap(value, pitch, up=False):
    steps = value / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * pitch, 4)


# ----------------------------------------------------------------------------
# Synthesised design
# ----------------------------------------------------------------------------

def read_design(path, macro_name):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    cell_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == macro_name:
            macros.append(inst.getName())
        elif not master.isBlock():
            cell_area += master.getWidth() * master.getHeight() / scale ** 2

    master = db.findMaster(macro_name)
    size = (master.getWidth() / scale, master.getHeight() / scale)
    pins = sum(1 for term in master.getMTerms() if term.getSigType() == "SIGNAL")
    ports = [term.getName() for term in block.getBTerms()]
    return cell_area, sorted(macros, key=bank_key), size, pins, ports, block


def bank_key(name):
    numbers = [int(n) for n in re.findall(r"\d+", name)]
    return (numbers, "pong" in name, name)


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def outline(plan, cell_area, macro_count, macro_size):
    macro_area = macro_count * macro_size[0] * macro_size[1]
    core_area = cell_area / plan["utilization"] + macro_area
    width = snap(math.sqrt(core_area / plan["aspect"]), SITE_WIDTH)
    height = snap(core_area / width, ROW_HEIGHT, up=True)
    return width, height, core_area


def channel_width(pins_per_pair, macro_height):
    area = pins_per_pair * PIN_CELL_AREA / CHANNEL_FILL + HOLD_BUFFER_AREA
    return snap(area / macro_height, SITE_WIDTH, up=True)


# ----------------------------------------------------------------------------
# Macro slots (core coordinates, lower left of the placed outline)
# ----------------------------------------------------------------------------

def lane_slots(width, height, macro, channel):
    # Four facing pairs: two rows along the south and north core edges, two
    # pairs a row, back to back in the middle. The mapper takes the west
    # side, the rotator the east side and the gather the band between rows.
    # Each row stands LANE_CORRIDOR inside its core edge, so that nets
    # between the sides can pass under or over it.
    macro_width, macro_height = macro
    side = (width - 4 * macro_width - 2 * channel) / 2
    if side < TAP_ROW_MIN:
        channel = snap((width - 4 * macro_width - 2 * TAP_ROW_MIN) / 2, SITE_WIDTH)
        side = (width - 4 * macro_width - 2 * channel) / 2
    if channel < 8.0:
        raise SystemExit(f"lane core {width} um wide leaves no channel")
    side = snap(side, SITE_WIDTH)

    columns = [
        (side, "MY"),
        (side + macro_width + channel, "R0"),
        (side + 2 * macro_width + channel, "MY"),
        (side + 3 * macro_width + 2 * channel, "R0"),
    ]
    rows = [LANE_CORRIDOR, height - macro_height - LANE_CORRIDOR]
    slots = []
    for row in rows:
        for x, orient in columns:
            slots.append((x, row, orient))
    return slots, channel


def accum_outline(plan, cell_area, macro):
    # Two rows of facing pairs, flush with the south and north core edges,
    # one bank a pair, beside a strip of logic rows along the west edge. Each channel holds its own bank's logic, and the band
    # between the rows holds the crossbar, drain and pin registers, beside the
    # contribution pins on the west edge and the voxel pins on the east edge.
    # The core area follows from the utilization. The channel width is chosen
    # so that the channels' rows and the band's rows are filled alike.
    macro_width, macro_height = macro
    halo_x, halo_y = plan["halo"]
    pairs = plan["banks"] // 2
    macro_area = 2 * plan["banks"] * macro_width * macro_height
    core_area = cell_area / plan["utilization"] + macro_area

    best = None
    for sites in range(round(2 * halo_x / SITE_WIDTH) + 20, 400):
        pitch = round(2 * macro_width / SITE_WIDTH + 0.5) * SITE_WIDTH + sites * SITE_WIDTH
        width = round(WEST_STRIP + pairs * pitch, 4)
        height = snap(core_area / width, ROW_HEIGHT)
        channel = pitch - 2 * macro_width
        band = height - 2 * macro_height - 2 * halo_y
        if band <= 0:
            break
        channel_rows = plan["banks"] * (channel - 2 * halo_x) * macro_height
        band_rows = pairs * pitch * band + (WEST_STRIP - halo_x) * height
        fill_ratio = (BANK_LOGIC_SHARE / channel_rows) / ((1 - BANK_LOGIC_SHARE) / band_rows)
        if best is None or abs(fill_ratio - 1) < abs(best[0] - 1):
            best = (fill_ratio, width, height, round(pitch, 4), round(channel, 4))
    if best is None:
        raise SystemExit("accum: no channel width fits the core area")
    return best[1:]


def accum_slots(width, height, macro, pitch):
    # Banks 0 to 3 west to east in the south row, 4 to 7 in the north row. The
    # ping macro is mirrored on the west side of its channel and the pong
    # macro faces it from the east, back to back with the next pair.
    macro_width, macro_height = macro
    pairs = round((width - WEST_STRIP) / pitch)
    slots = []
    for y in (0.0, height - macro_height):
        for pair in range(pairs):
            x = WEST_STRIP + pair * pitch
            slots.append((x, y, "MY"))
            slots.append((snap(x + pitch - macro_width, SITE_WIDTH), y, "R0"))
    return slots


def place_slots(slots, macros, macro_height, core_height):
    # Macro origins land on the M4 track grid so that their pins are on track;
    # flush macros are moved inward by less than one track.
    placed = []
    for name, (x, y, orient) in zip(macros, slots):
        die_x = snap(DIE_MARGIN + x, SITE_WIDTH)
        die_y = snap(DIE_MARGIN + y, M4_PITCH, up=True)
        if y + macro_height >= core_height - 1e-6:
            die_y = snap(DIE_MARGIN + y, M4_PITCH)
        placed.append((name, die_x, die_y, orient))
    return placed


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_regions(gap):
    # The accum band's regions are given as gap: the west one, widened past
    # the band along the logic strip, and the east one, the band's own span.
    regions = {
        "left":   "left:*",
        "right":  "right:*",
        "top":    "top:*",
        "bottom": "bottom:*",
    }
    if gap:
        regions["left_band"] = f"left:{gap[0]:.3f}-{gap[1]:.3f}"
        regions["right_band"] = f"right:{gap[2]:.3f}-{gap[3]:.3f}"
    return regions


def group_pins(plan, ports):
    groups = []
    taken = set()
    for side, patterns in plan["pins"]:
        names = []
        for pattern in patterns:
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            names += [p for p in ports if regex.match(p) and p not in taken]
            taken.update(names)
        groups.append((side, names))
    missing = [p for p in ports if p not in taken]
    if missing:
        raise SystemExit(f"ports without a side: {missing}")
    return groups


# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 straps stand 2.7 um apart. At 5.4 um the accumulation partition's rails
# between them dropped 1.20% of VDD at a clock buffer against the 0.6% share
# of a partition (first routed sign-off); the drop along a rail goes with
# the square of its length.
def power_grid(plan):
    lines = [
        "# Supply nets",
        "add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# Rows and straps",
        f"define_pdn_grid -name core -voltage_domains CORE -pins {plan['grid']}",
        "add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3",
    ]
    if plan["grid"] == "M6":
        lines.append("add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513")
    lines += [
        "add_pdn_connect -grid core -layers {M1 M2}",
        "add_pdn_connect -grid core -layers {M2 M5}",
    ]
    if plan["grid"] == "M6":
        lines.append("add_pdn_connect -grid core -layers {M5 M6}")
    lines += [
        "",
        "# Macros: the M5 straps cross every M4 supply pin of each macro",
        f"define_pdn_grid -name macros -macro -cells {plan['macro']} -voltage_domains CORE -halo {{0 0 0 0}}",
        "add_pdn_connect -grid macros -layers {M4 M5}",
    ]
    return lines


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

HEADER = "# Generated by flow/common/floorplan.py for {level}; do not edit.\n\n"


def write(path, text):
    old = open(path).read() if os.path.exists(path) else None
    if old != text:
        with open(path, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = LEVELS[args.level]
    cell_area, macros, macro, pins, ports, block = read_design(args.odb, plan["macro"])

    if args.level == "lane":
        width, height, core_area = outline(plan, cell_area, len(macros), macro)
        channel = channel_width(2 * pins, macro[1])
        slots, channel = lane_slots(width, height, macro, channel)
    else:
        lane_pins = sum(1 for port in ports if re.match(r"ctb\d+_", port))
        width, height, pitch, channel = accum_outline(plan, cell_area, macro)
        slots = accum_slots(width, height, macro, pitch)
    if len(slots) != len(macros):
        raise SystemExit(f"{len(macros)} macros for {len(slots)} slots")
    placed = place_slots(slots, macros, macro[1], height)

    die = (round(width + 2 * DIE_MARGIN, 4), round(height + 2 * DIE_MARGIN, 4))
    free = width * height - len(macros) * macro[0] * macro[1]
    gap = None
    if args.level == "accum":
        rows = sorted({y for _, _, y, _ in placed})
        middle = (rows[0] + macro[1] + rows[-1]) / 2
        band = rows[-1] - rows[0] - macro[1]
        span = max(band, lane_pins / PIN_SLOTS_PER_UM / PIN_SLOT_FILL)
        gap = (middle - span / 2, middle + span / 2, middle - band / 2, middle + band / 2)

    os.makedirs(args.out, exist_ok=True)
    header = HEADER.format(level=args.level)

    # Outline and halos
    halo_x, halo_y = plan["halo"]
    write(os.path.join(args.out, "floorplan.mk"), header + "\n".join([
        f"# cell area {cell_area:.1f} um2, macros {len(macros)}, "
        f"utilization {100 * cell_area / free:.1f}%, channel {channel:.3f} um",
        f"export DIE_AREA          = 0 0 {die[0]:.3f} {die[1]:.3f}",
        f"export CORE_AREA         = {DIE_MARGIN:.3f} {DIE_MARGIN:.3f} "
        f"{DIE_MARGIN + width:.3f} {DIE_MARGIN + height:.3f}",
        f"export MACRO_ROWS_HALO_X = {halo_x}",
        f"export MACRO_ROWS_HALO_Y = {halo_y}",
        f"export PAMBICHE_SYNTH_AREA = {cell_area:.1f}",
        "",
    ]))

    # Macros
    lines = []
    for name, x, y, orient in placed:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient} -exact")
    lines.append("")
    lines.append("foreach inst [find_macros] {")
    lines.append("  $inst setPlacementStatus FIRM")
    lines.append("}")
    write(os.path.join(args.out, "macros.tcl"), header + "\n".join(lines) + "\n")

    # Pins
    regions = pin_regions(gap)
    lines = []
    for side, names in group_pins(plan, ports):
        if names:
            lines.append(f"set_io_pin_constraint -region {regions[side]} -pin_names {{{' '.join(names)}}}")
    write(os.path.join(args.out, "pins.tcl"), header + "\n".join(lines) + "\n")

    # Power grid
    write(os.path.join(args.out, "pdn.tcl"), header + "\n".join(power_grid(plan)) + "\n")

    print(f"{args.level}: cell area {cell_area:.1f} um2, core {width:.3f} x {height:.3f} um, "
          f"die {die[0]:.3f} x {die[1]:.3f} um, channel {channel:.3f} um, "
          f"utilization {100 * cell_area / free:.1f}%")


main()
