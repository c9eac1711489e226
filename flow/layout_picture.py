import math
import os
import re
import struct
import sys
import zlib

import odb

# FONT
# Five columns by nine rows; the last two rows hold descenders and the underscore.
GLYPHS = {
    " ": "00000000000000", "_": "000000000000001F", "-": "0000001F000000", ".": "00000000000C0C",
    ",": "00000000000C0408", ":": "000C0C000C0C00", "/": "000102040810", "(": "02040808080402",
    ")": "08040202020408", "[": "0E08080808080E", "]": "0E02020202020E", "+": "0004041F040400",
    "=": "00001F001F0000", "%": "18190204081303", "#": "0A0A1F0A1F0A0A", "*": "0004150E150400",
    "<": "02040810080402", ">": "08040201020408", "&": "0C121408151216", "'": "04040800000000",
    "|": "04040404040404", "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E",
    "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E11111F111111",
    "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E", "E": "1F10101E10101F",
    "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E",
    "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111",
    "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D",
    "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E",
    "V": "1111111111 0A04", "W": "1111111515150A", "X": "11110A040A1111", "Y": "11110A04040404",
    "Z": "1F01020408101F", "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E",
    "d": "01010D1311110F", "e": "00000E111F100E", "f": "0609081C080808", "g": "00000F1111110F010E",
    "h": "10101619111111", "i": "04000C0404040E", "j": "020006020202021 20C", "k": "10101214181412",
    "l": "0C04040404040E", "m": "00001A15151515", "n": "00001619111111", "o": "00000E1111110E",
    "p": "00001E1111111E1010", "q": "00000F1111110F0101", "r": "00001619101010", "s": "00000F100E011E",
    "t": "08081C08080906", "u": "0000111111130D", "v": "0000111111 0A04", "w": "0000111115150A",
    "x": "0000110A040A11", "y": "0000111111110F010E", "z": "00001F0204081F",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 9


def glyph_rows(character):
    code = GLYPHS.get(character, GLYPHS["#"]).replace(" ", "")
    rows = [int(code[index:index + 2], 16) for index in range(0, len(code), 2)]
    return rows + [0] * (GLYPH_HEIGHT - len(rows))


# COLOURS
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
TEXT = (25, 25, 25)
DIE = (70, 70, 70)
CORE_ROWS = (238, 238, 238)
FLOW_CELL = (205, 205, 205)
CORE_SPINE = (215, 0, 0)
FAB_SPINE = (130, 0, 200)
PIN = (40, 40, 40)
HUB_BOX = (0, 0, 0)
GATE = (255, 230, 0)
BRANCH = (255, 150, 150)
COPY = (200, 170, 0)
ROOT = (0, 170, 200)

# Units in a colour family each: transmit warm, receive blue, reorder and merge green, commands violet, AXI brown.
UNITS = [
    ("u_port_tx", "port_tx", (255, 196, 120)),
    ("u_tx_protect", "tx_protect", (240, 120, 30)),
    ("u_tx_segment", "tx_segment", (210, 60, 60)),
    ("u_tx_fifo", "tx_fifo", (140, 40, 20)),
    ("u_port_rx", "port_rx", (120, 190, 250)),
    ("u_rx_check", "rx_check", (40, 110, 220)),
    ("u_rx_fifo", "rx_fifo", (30, 170, 200)),
    ("u_reorder", "reorder", (60, 170, 70)),
    ("u_merge", "merge", (160, 210, 60)),
    ("u_port_cmd", "port_cmd", (200, 160, 240)),
    ("u_cmd_table", "cmd_table", (140, 80, 200)),
    ("u_port_cpl", "port_cpl", (230, 120, 210)),
    ("u_axi_rd", "axi_rd", (150, 100, 50)),
    ("u_rdreq_queue", "rdreq_queue", (190, 140, 90)),
    ("u_rdst_queue", "rdst_queue", (120, 70, 30)),
    ("u_axi_wr", "axi_wr", (110, 120, 40)),
    ("u_wrreq_queue", "wrreq_queue", (170, 170, 80)),
    ("u_wrst_queue", "wrst_queue", (80, 90, 20)),
    ("u_ring", "ring", (220, 40, 110)),
    ("u_csr", "csr", (240, 220, 40)),
    ("u_clock_ctrl", "clock_ctrl", (70, 70, 70)),
]
SPARE_COLOURS = [(0, 130, 130), (130, 0, 60), (90, 90, 160), (160, 60, 0), (0, 90, 40)]

MACRO_ROLES = [
    ("fakeram7_256x256", "reorder bank", (35, 55, 120)),
    ("fakeram7_128x64", "fragment SRAM", (20, 100, 100)),
    ("fakeregfile_64x64", "register file", (90, 40, 100)),
]
OTHER_MACRO = (60, 60, 60)

REGIONS = ["tx", "rx", "reorder", "merge", "on"]
FLOW_NAMES = re.compile(r"^(clkbuf|clock_|clkload|hold|place|wire|rebuffer|load_slew|input|output|clone|max_length|"
                        r"eco_|scan_clk_port|TAP|PHY_|FILLER)")

# SIZES
TARGET_WIDTH = 1800
SIDE = 48
TOP = 112
BELOW_DIE = 70
LABEL_SCALE = 3
SMALL_SCALE = 2
LEGEND_ROW = 30
LABEL_ROW = 32
INSET_TITLE = 36
INSET_HEIGHT = 260


# CANVAS
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))
        self.clip = (0, 0, width, height)

    def rect(self, x0, y0, x1, y1, colour):
        left, top, right, bottom = self.clip
        x0, x1 = max(left, math.floor(min(x0, x1))), min(right, math.ceil(max(x0, x1)))
        y0, y1 = max(top, math.floor(min(y0, y1))), min(bottom, math.ceil(max(y0, y1)))
        if x0 >= x1 or y0 >= y1:
            return
        span = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def outline(self, x0, y0, x1, y1, colour, width=1):
        self.rect(x0, y0, x1, y0 + width, colour)
        self.rect(x0, y1 - width, x1, y1, colour)
        self.rect(x0, y0, x0 + width, y1, colour)
        self.rect(x1 - width, y0, x1, y1, colour)

    def line(self, x0, y0, x1, y1, colour, width=1):
        low, high = -(width // 2), width - width // 2
        if x0 == x1 or y0 == y1:
            self.rect(min(x0, x1) + low, min(y0, y1) + low, max(x0, x1) + high, max(y0, y1) + high, colour)
            return
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            self.rect(round(x) + low, round(y) + low, round(x) + high, round(y) + high, colour)

    def spans(self, x, y, radius, half_width, colour):
        for offset in range(-radius, radius + 1):
            half = half_width(offset)
            if half >= 0:
                self.rect(x - half, y + offset, x + half + 1, y + offset + 1, colour)

    def symbol(self, kind, x, y, radius, colour, edge=BLACK):
        x, y = int(round(x)), int(round(y))
        for size, fill in ((radius + 1, edge), (radius - 1, colour)):
            if kind == "diamond":
                self.spans(x, y, size, lambda offset, size=size: size - abs(offset), fill)
            elif kind == "triangle":
                self.spans(x, y, size, lambda offset, size=size: (offset + size) // 2, fill)
            elif kind == "circle":
                self.spans(x, y, size, lambda offset, size=size: int(math.sqrt(max(0, size * size - offset * offset))), fill)
            else:
                self.rect(x - size, y - size, x + size + 1, y + size + 1, fill)

    def text(self, x, y, words, colour=TEXT, scale=LABEL_SCALE, halo=WHITE, vertical=False):
        x, y = round(x), round(y)
        for dx, dy, ink in ([(-1, 0, halo), (1, 0, halo), (0, -1, halo), (0, 1, halo)] if halo else []) + [(0, 0, colour)]:
            for index, character in enumerate(words):
                for row, bits in enumerate(glyph_rows(character)):
                    for column in range(GLYPH_WIDTH):
                        if not bits & (0x10 >> column):
                            continue
                        along = (index * (GLYPH_WIDTH + 1) + column) * scale
                        if vertical:
                            px, py = x + row * scale + dx * scale, y - along - scale + dy * scale
                        else:
                            px, py = x + along + dx * scale, y + row * scale + dy * scale
                        self.rect(px, py, px + scale, py + scale, ink)

    def plate(self, x, y, words, colour=TEXT, scale=LABEL_SCALE):
        right, bottom = x + text_width(words, scale), y + text_height(scale)
        self.rect(x - 5, y - 5, right + 5, bottom + 5, WHITE)
        self.outline(x - 5, y - 5, right + 5, bottom + 5, colour)
        self.text(x, y, words, colour, scale, halo=None)

    def save(self, path):
        stride = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            image.write(chunk(b"IEND", b""))


def text_width(words, scale=LABEL_SCALE):
    return max(0, len(words) * (GLYPH_WIDTH + 1) - 1) * scale


def text_height(scale=LABEL_SCALE):
    return 7 * scale


# DATABASE
def fail(message):
    print("layout_picture: " + message, file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD's Python prints a traceback for SystemExit
    os._exit(1)


def unit_key(name):
    if "." not in name:
        return None
    head = name.split(".", 1)[0].lstrip("\\")
    return head if head.startswith("u_") else None


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def infer_units(block, units, candidates):
    """Synthesis names its flattened logic _NNN_, so such a cell takes the unit most of its signal neighbours have."""
    neighbours = {}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        iterms = net.getITerms()
        if len(iterms) > 24:
            continue
        members = [iterm.getInst().getId() for iterm in iterms]
        for member in members:
            if member in candidates:
                neighbours.setdefault(member, []).extend(other for other in members if other != member)
    for _ in range(8):
        found = {}
        for member, others in neighbours.items():
            if member in units:
                continue
            votes = {}
            for other in others:
                unit = units.get(other)
                if unit:
                    votes[unit] = votes.get(unit, 0) + 1
            if votes:
                found[member] = max(votes, key=votes.get)
        if not found:
            break
        units.update(found)


def collect(block):
    macros, cells, special = [], [], {}
    units = {}
    synthesis = set()
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            macros.append((name, master.getName(), inst.getBBox()))
            continue
        master_name = master.getName()
        gate = re.search(r"u_gate_(\w+?)\.u_icg(_\w+)?$", name)
        if gate and master_name.startswith("ICG"):
            if gate.group(2) is None:
                special.setdefault("gates", {})[gate.group(1)] = inst
            else:
                special.setdefault("copies", []).append(inst)
        elif "u_mux_core." in name and master_name.startswith("AO22"):
            special["core_mux"] = inst
        elif "u_mux_fab." in name and master_name.startswith("AO22"):
            special["fab_mux"] = inst
        elif name.startswith("clock_hub_driver"):
            special["hub"] = inst
        elif name.startswith("clock_branch_driver_"):
            group = re.match(r"clock_branch_driver_(?:core_)?([a-z_]+?)\d*$", name)
            special.setdefault("branches", {})[group.group(1) if group else name] = inst
        elif name.startswith("clkbuf_0_clk_"):
            special.setdefault("roots", {})[re.sub(r"^clkbuf_0_clk_(core_)?", "", name)] = inst
        if name.startswith("FILLER") or master.isFiller():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        identity = inst.getId()
        cells.append((identity, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        unit = unit_key(name)
        if unit:
            units[identity] = unit
        elif name.startswith("_") and not FLOW_NAMES.match(name):
            synthesis.add(identity)
    named = set(units)
    infer_units(block, units, synthesis)
    return macros, cells, units, set(units) - named, special, unplaced


def clock_nets_below(root):
    """Every net reached from the root's output through clock-typed nets."""
    reached, queue, seen = set(), [root], set()
    while queue:
        inst = queue.pop()
        if inst.getId() in seen:
            continue
        seen.add(inst.getId())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isOutputSignal() or net.getSigType() != "CLOCK" or net.getId() in reached:
                continue
            reached.add(net.getId())
            for load in net.getITerms():
                if load.isInputSignal() and not load.getInst().getMaster().isBlock():
                    queue.append(load.getInst())
    return reached


def wire_segments(net):
    wire = net.getWire()
    segments = []
    if wire is None:
        return segments
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and tuple(point[:2]) != previous:
                segments.append((previous, tuple(point[:2])))
            previous = tuple(point[:2])
    return segments


def straight_segments(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        return []
    start = centre(drivers[0].getInst().getBBox())
    return [(start, centre(iterm.getInst().getBBox())) for iterm in net.getITerms() if iterm.isInputSignal()]


def spine_nets(block, special):
    fab = clock_nets_below(special["fab_mux"])
    nets = []
    for net in block.getNets():
        if net.getNonDefaultRule() is None:
            continue
        nets.append((net, "fab" if net.getId() in fab else "core"))
    return nets


def port_family(name):
    for pattern, family in (("ring_in", "ring_in"), ("ring_out", "ring_out"), ("tx_axis", "tx_axis"),
                            ("rx_axis", "rx_axis"), ("m_axi_a?r", "m_axi read"), ("m_axi_(aw|w|b)", "m_axi write"),
                            ("cmd_", "cmd"), ("cpl_", "cpl"), ("csr_", "csr"), ("scan_", "scan"),
                            ("core_", "core_clk"), ("fab_", "fab_clk")):
        if re.match(pattern, name):
            return family
    return name.split("[")[0]


def ports(block):
    die = block.getDieArea()
    found = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x, y = centre(box)
                distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
                edge = min(distances, key=distances.get)
                found.append((edge, y if edge in ("west", "east") else x, bterm.getName()))
                break
            break
    return found


def pin_groups(found, gap):
    groups = []
    for edge in ("north", "south", "west", "east"):
        along = sorted((position, name) for side, position, name in found if side == edge)
        current = []
        for position, name in along:
            if current and position - current[-1][0] > gap:
                groups.append((edge, current))
                current = []
            current.append((position, name))
        if current:
            groups.append((edge, current))
    labelled = []
    for edge, members in groups:
        families = []
        for _, name in members:
            family = port_family(name)
            if family not in families:
                families.append(family)
        labelled.append((edge, members[0][0], members[-1][0], "/".join(families)))
    return labelled


# DRAWING
def main(database, path):
    if not os.path.isfile(database):
        fail("no database " + database)
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        fail("cannot read " + database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    macros, cells, units, inferred, special, unplaced = collect(block)

    # COMPLETENESS
    problems = []
    if not macros:
        problems.append("no macros")
    gates = special.get("gates", {})
    missing = [region for region in REGIONS if region not in gates]
    if len(missing) == len(REGIONS):
        problems.append("no regional clock gates (u_gate_<region> ICG cells)")
    elif missing:
        problems.append("no clock gate for region " + ", ".join(missing))
    marked = [("core_mux", "core_clk root mux (u_mux_core, AO22)"), ("fab_mux", "fab_clk root mux (u_mux_fab, AO22)"),
              ("hub", "clock hub driver (clock_hub_driver*)")]
    for key, what in marked:
        if key not in special:
            problems.append("no " + what)
    for inst in [special[key] for key, _ in marked if key in special] + list(gates.values()):
        if not inst.isPlaced():
            problems.append(inst.getName() + " not placed")
    if unplaced:
        problems.append("{} standard cells not placed".format(unplaced))
    spines = spine_nets(block, special) if "fab_mux" in special else []
    if not spines:
        problems.append("no nets with a non-default rule, so no clock spine")
    if problems:
        fail(database + ": " + "; ".join(problems))

    # SPINE SHAPES
    unrouted = 0
    spine_segments = []
    for net, tree in spines:
        segments = wire_segments(net)
        if not segments:
            segments = straight_segments(net)
            unrouted += 1
        spine_segments.extend((tree, segment) for segment in segments)

    # LAYOUT
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu
    scale = (TARGET_WIDTH - 2 * SIDE) / die_width
    die_pixels_x = round(die_width * scale)
    die_pixels_y = round(die_height * scale)
    legend_top = TOP + die_pixels_y + BELOW_DIE
    # The legend's length is known only once drawn, so the canvas is cut to it at the end
    canvas = Canvas(die_pixels_x + 2 * SIDE, legend_top + 20 * LEGEND_ROW + INSET_TITLE + 4 * LABEL_ROW + INSET_HEIGHT)

    def to_x(x):
        return SIDE + (x - die.xMin()) / dbu * scale

    def to_y(y):
        return TOP + (die.yMax() - y) / dbu * scale

    unit_colours = {key: colour for key, _, colour in UNITS}
    unit_names = {key: label for key, label, _ in UNITS}
    for key in sorted(set(units.values())):
        if key not in unit_colours:
            unit_colours[key] = SPARE_COLOURS[len(unit_colours) % len(SPARE_COLOURS)]
            unit_names[key] = key[2:]

    def draw_cells(to_x, to_y, minimum):
        for row in block.getRows():
            box = row.getBBox()
            canvas.rect(to_x(box.xMin()), to_y(box.yMax()), to_x(box.xMax()), to_y(box.yMin()), CORE_ROWS)
        for layer in (False, True):
            for identity, x0, y0, x1, y1 in cells:
                unit = units.get(identity)
                if (unit is not None) != layer:
                    continue
                colour = unit_colours[unit] if unit else FLOW_CELL
                left, top = to_x(x0), to_y(y1)
                canvas.rect(left, top, max(to_x(x1), left + minimum), max(to_y(y0), top + minimum), colour)

    def macro_role(master):
        for name, role, colour in MACRO_ROLES:
            if master == name:
                return role, colour
        return master, OTHER_MACRO

    def draw_macros(to_x, to_y, labels):
        for name, master, box in sorted(macros, key=lambda macro: (macro[2].xMin(), macro[2].yMin())):
            role, colour = macro_role(master)
            x0, y0, x1, y1 = to_x(box.xMin()), to_y(box.yMax()), to_x(box.xMax()), to_y(box.yMin())
            canvas.rect(x0, y0, x1, y1, colour)
            canvas.outline(x0, y0, x1, y1, BLACK, 2)
            if not labels:
                continue
            owner = unit_key(name) or ""
            index = re.search(r"\[(\d+)\\?\]", name)
            words = {"reorder bank": ["reorder", "bank " + (index.group(1) if index else "")],
                     "fragment SRAM": ["fragment", "SRAM"],
                     "register file": [owner[2:].replace("_", " "), "regfile " + (index.group(1) if index else "")]}.get(role, [role])
            draw_block_label(words, x0, y0, x1, y1)

    def draw_block_label(lines, x0, y0, x1, y1):
        for size in (LABEL_SCALE, SMALL_SCALE):
            tall = len(lines) * (text_height(size) + 2 * size)
            wide = max(text_width(line, size) for line in lines)
            if wide + 8 <= x1 - x0 and tall + 8 <= y1 - y0:
                top = (y0 + y1 - tall) / 2
                for number, line in enumerate(lines):
                    canvas.text((x0 + x1 - text_width(line, size)) / 2, top + number * (text_height(size) + 2 * size),
                                line, WHITE, size, halo=None)
                return
            if tall + 8 <= x1 - x0 and wide + 8 <= y1 - y0:
                left = (x0 + x1 - tall) / 2
                for number, line in enumerate(lines):
                    canvas.text(left + number * (text_height(size) + 2 * size), (y0 + y1 + text_width(line, size)) / 2,
                                line, WHITE, size, halo=None, vertical=True)
                return

    def draw_spines(to_x, to_y, width):
        for tree in ("fab", "core"):
            colour = CORE_SPINE if tree == "core" else FAB_SPINE
            for casing, ink in ((width + 2, WHITE), (width, colour)):
                for kind, ((xa, ya), (xb, yb)) in spine_segments:
                    if kind == tree:
                        canvas.line(round(to_x(xa)), round(to_y(ya)), round(to_x(xb)), round(to_y(yb)), ink, casing)

    def symbols(to_x, to_y):
        marks = []
        x, y = centre(special["core_mux"].getBBox())
        marks.append(("diamond", to_x(x), to_y(y), CORE_SPINE, "core_clk mux", "below"))
        x, y = centre(special["hub"].getBBox())
        marks.append(("triangle", to_x(x), to_y(y), CORE_SPINE, "hub driver", "below"))
        for group, inst in special.get("branches", {}).items():
            if group != "fab":
                x, y = centre(inst.getBBox())
                marks.append(("circle", to_x(x), to_y(y), BRANCH, "", "none"))
        for inst in special.get("copies", []):
            x, y = centre(inst.getBBox())
            marks.append(("square", to_x(x), to_y(y), COPY, "", "none"))
        for region in REGIONS:
            x, y = centre(special["gates"][region].getBBox())
            marks.append(("square", to_x(x), to_y(y), GATE, "gate " + region, "above"))
        return marks

    # DIE
    draw_cells(to_x, to_y, 1)
    draw_macros(to_x, to_y, True)
    draw_spines(to_x, to_y, 3)
    for group, inst in sorted(special.get("roots", {}).items()):
        if group == "fab":
            continue
        x, y = centre(inst.getBBox())
        canvas.symbol("circle", to_x(x), to_y(y), 6, ROOT)
        canvas.text(to_x(x) + 9, to_y(y) - text_height(SMALL_SCALE) / 2, group, BLACK, SMALL_SCALE)
    canvas.outline(to_x(die.xMin()), to_y(die.yMax()), to_x(die.xMax()) + 1, to_y(die.yMin()) + 1, DIE, 2)
    core = block.getCoreArea()
    canvas.outline(to_x(core.xMin()), to_y(core.yMax()), to_x(core.xMax()) + 1, to_y(core.yMin()) + 1, (150, 150, 150), 1)

    # CLOCK HUB
    hub_insts = [special["core_mux"], special["hub"]] + list(special["gates"].values()) + special.get("copies", [])
    hub_insts += [inst for region, inst in special.get("branches", {}).items() if region != "fab"]
    hub_boxes = [inst.getBBox() for inst in hub_insts]
    hub = (min(box.xMin() for box in hub_boxes) - dbu, min(box.yMin() for box in hub_boxes) - 0.6 * dbu,
           max(box.xMax() for box in hub_boxes) + dbu, max(box.yMax() for box in hub_boxes) + 0.6 * dbu)
    hub_left, hub_top, hub_right, hub_bottom = to_x(hub[0]), to_y(hub[3]), to_x(hub[2]), to_y(hub[1])
    canvas.outline(hub_left - 3, hub_top - 3, hub_right + 3, hub_bottom + 3, HUB_BOX, 2)
    canvas.plate((hub_left + hub_right - text_width("clock hub")) / 2, hub_bottom + 12, "clock hub", BLACK)
    fab_x, fab_y = centre(special["fab_mux"].getBBox())
    if "fab" in special.get("branches", {}):
        x, y = centre(special["branches"]["fab"].getBBox())
        canvas.symbol("circle", to_x(x), to_y(y), 6, BRANCH)
    canvas.symbol("diamond", to_x(fab_x), to_y(fab_y), 8, FAB_SPINE)
    canvas.plate(to_x(fab_x) + 16, to_y(fab_y) + 10, "fab_clk root mux", FAB_SPINE)

    # PINS
    tick = 10
    found = ports(block)
    for edge, position, name in found:
        clock = name in ("core_clk", "fab_clk")
        colour = CORE_SPINE if name == "core_clk" else FAB_SPINE if name == "fab_clk" else PIN
        length = 2 * tick if clock else tick
        thick = 3 if clock else 1
        if edge in ("north", "south"):
            x = round(to_x(position)) - (thick // 2)
            y = TOP - length if edge == "north" else TOP + die_pixels_y
            canvas.rect(x, y, x + thick, y + length, colour)
        else:
            y = round(to_y(position))
            x = SIDE - length if edge == "west" else SIDE + die_pixels_x
            canvas.rect(x, y, x + length, y + 1, colour)
    for edge, first, last, words in pin_groups(found, 3 * dbu):
        if edge in ("north", "south"):
            x0, x1 = to_x(first), to_x(last)
            y = TOP - tick - 6 if edge == "north" else TOP + die_pixels_y + tick + 4
            canvas.rect(x0, y, x1 + 1, y + 2, PIN)
            label_y = y - text_height() - 6 if edge == "north" else y + 8
            label_x = min(max((x0 + x1 - text_width(words)) / 2, 4), canvas.width - 4 - text_width(words))
            canvas.text(label_x, label_y, words, TEXT)
        else:
            y0, y1 = to_y(last), to_y(first)
            x = SIDE - tick - 6 if edge == "west" else SIDE + die_pixels_x + tick + 4
            canvas.rect(x, y0, x + 2, y1 + 1, PIN)
            label_x = x - text_height() - 8 if edge == "west" else x + 8
            label_y = max(min(TOP + die_pixels_y, (y0 + y1 + text_width(words)) / 2), TOP + text_width(words))
            canvas.text(label_x, label_y, words, TEXT, vertical=True)

    # TITLE
    title = "erquy_dpe {}: die {:.1f} x {:.1f} um, {} macros, {:,} placed cells".format(
        "placed, spines unrouted" if unrouted else "routed", die_width, die_height, len(macros), len(cells))
    canvas.text(SIDE, 14, title, BLACK, LABEL_SCALE, halo=None)

    # LEGEND
    straight = None
    if unrouted:
        straight = "* {} of {} spine nets have no routed wire: drawn straight from driver to loads".format(
            unrouted, len(spines))
    legend_bottom = draw_legend(canvas, legend_top, unit_colours, unit_names, units, straight)

    # INSET
    inset_top = legend_bottom + INSET_TITLE + 2 * LABEL_ROW
    zoom = min((canvas.width - 2 * SIDE) / ((hub[2] - hub[0]) / dbu), INSET_HEIGHT / ((hub[3] - hub[1]) / dbu))
    inset_width = round((hub[2] - hub[0]) / dbu * zoom)
    inset_left = (canvas.width - inset_width) // 2

    def inset_x(x):
        return inset_left + (x - hub[0]) / dbu * zoom

    def inset_y(y):
        return inset_top + (hub[3] - y) / dbu * zoom

    canvas.clip = (inset_left, inset_top, inset_left + inset_width, inset_top + INSET_HEIGHT)
    draw_cells(inset_x, inset_y, 1)
    draw_spines(inset_x, inset_y, max(3, round(0.08 * zoom)))
    canvas.clip = (0, 0, canvas.width, canvas.height)
    canvas.outline(inset_left - 2, inset_top - 2, inset_left + inset_width + 2, inset_top + INSET_HEIGHT + 2, HUB_BOX, 2)
    heading = "clock hub, {:.0f} times the scale above".format(zoom / scale)
    canvas.text(inset_left, legend_bottom + 4, heading, BLACK, LABEL_SCALE, halo=None)
    marks = symbols(inset_x, inset_y)
    place_mark_labels(canvas, [mark for mark in marks if mark[5] == "above"], inset_top - 4, -1)
    place_mark_labels(canvas, [mark for mark in marks if mark[5] == "below"], inset_top + INSET_HEIGHT + 4, 1)
    for kind, x, y, colour, words, _ in marks:
        canvas.symbol(kind, x, y, 9 if words else 5, colour)
    canvas.height = inset_top + INSET_HEIGHT + 2 * LABEL_ROW + 16

    canvas.save(path)
    named = sum(1 for identity in units if identity not in inferred)
    print("layout_picture: {} ({} x {} px); cells {} by name, {} by their neighbours, {} grey; {} spine nets{}".format(
        path, canvas.width, canvas.height, named, len(inferred), len(cells) - named - len(inferred), len(spines),
        ", {} drawn straight".format(unrouted) if unrouted else ""))


def place_mark_labels(canvas, marks, edge, direction):
    """Labels in rows beyond the inset's edge, each joined to its symbol by a leader line."""
    cursors = [0, 0]
    labels = []
    for kind, x, y, colour, words, _ in sorted(marks, key=lambda mark: mark[1]):
        wide = text_width(words)
        ideal = min(max(x - wide / 2, SIDE), canvas.width - SIDE - wide)
        row = 0 if cursors[0] <= ideal else 1 if cursors[1] <= ideal else min((0, 1), key=lambda row: cursors[row])
        label_x = max(ideal, cursors[row])
        cursors[row] = label_x + wide + 48
        offset = (row + 1) * LABEL_ROW
        label_y = edge - offset if direction < 0 else edge + offset - text_height()
        anchor_y = label_y + text_height() + 3 if direction < 0 else label_y - 3
        canvas.line(round(label_x + wide / 2), round(anchor_y), round(x), round(y), (60, 60, 60), 1)
        labels.append((label_x, label_y, words))
    for label_x, label_y, words in labels:
        canvas.text(label_x, label_y, words, BLACK)


def draw_legend(canvas, top, unit_colours, unit_names, units, straight):
    entries = []
    present = set(units.values())
    for key in unit_colours:
        if key in present:
            entries.append(("swatch", unit_colours[key], unit_names[key]))
    entries.append(("swatch", FLOW_CELL, "flow cells"))
    for _, role, colour in MACRO_ROLES:
        entries.append(("swatch", colour, role))
    mark = "*" if straight else ""
    entries.append(("line", CORE_SPINE, "core_clk spine" + mark))
    entries.append(("line", FAB_SPINE, "fab_clk spine" + mark))
    entries.append(("diamond", CORE_SPINE, "root mux"))
    entries.append(("triangle", CORE_SPINE, "hub driver"))
    entries.append(("square", GATE, "region gate"))
    entries.append(("square", COPY, "gate copy (inset)"))
    entries.append(("circle", BRANCH, "branch driver (inset)"))
    entries.append(("circle", ROOT, "group tree root, named by group"))
    column_width = max(text_width(words) for _, _, words in entries) + 70
    columns = max(1, (canvas.width - 2 * SIDE) // column_width)
    rows = math.ceil(len(entries) / columns)
    for number, (kind, colour, words) in enumerate(entries):
        x = SIDE + (number // rows) * column_width
        y = top + (number % rows) * LEGEND_ROW
        if kind == "swatch":
            canvas.rect(x, y, x + 36, y + 22, colour)
            canvas.outline(x, y, x + 36, y + 22, (90, 90, 90))
        elif kind == "line":
            canvas.rect(x, y + 8, x + 36, y + 14, colour)
        else:
            canvas.symbol(kind, x + 18, y + 11, 9, colour)
        canvas.text(x + 48, y + 1, words, TEXT, halo=None)
    note = "synthesis-named logic (_NNN_) takes the unit of most of its signal neighbours"
    canvas.text(SIDE, top + rows * LEGEND_ROW + 4, note, TEXT, SMALL_SCALE, halo=None)
    if straight:
        canvas.text(SIDE, top + rows * LEGEND_ROW + 26, straight, CORE_SPINE, SMALL_SCALE, halo=None)
    return top + rows * LEGEND_ROW + 60


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: openroad -python flow/layout_picture.py DB PNG")
    main(sys.argv[1], sys.argv[2])
